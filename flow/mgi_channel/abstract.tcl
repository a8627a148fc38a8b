# VIEWS
# One corner a session: with several corners loaded, every view would take the
# slow corner's clock-to-output and hide hold misses at the top.
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram/${macro}_$sram_suffix.lib
}
read_db $::env(ODB)
source $::env(PROJECT_ROOT)/flow/common/layer_rc.tcl

# CONSTRAINTS
# The view serves both modes, so test mode and scan enable stay free in it and
# the scan ports keep their arcs. The clock source latency is left out because
# the top's tree supplies it. The driving cell is taken off the inputs, since
# the timing model would count it into every arc.
set ::clock_tree_built $::env(CLOCK_TREE)
read_sdc constraints/mgi_channel_func.sdc
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
set_drive 0 [all_inputs]
if {$::env(SPEF) ne ""} {
  read_spef [corner_spef $::env(SPEF) $corner $::env(VIEWS)/6_final_$corner.spef]
} else {
  estimate_parasitics -placement
}
if {$::env(CLOCK_TREE)} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model $::env(VIEWS)/mgi_channel_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/mgi_channel.lef
