# TIMING VIEW
# One corner a session, as for the partition's views, so that each view keeps
# its own corner's clock-to-output.
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram/${macro}_$sram_suffix.lib
}
read_liberty $::env(PARTITION_VIEWS)/mgi_channel_$corner.lib
read_db $::env(ODB)
source $::env(PROJECT_ROOT)/flow/common/layer_rc.tcl

# CONSTRAINTS
# Both modes in one view: test mode and scan enable stay free. The driving
# cell is taken off the inputs, since the model would count it into every arc.
set ::clock_tree_built 1
read_sdc constraints/newberg_mgi_func.sdc
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
set_drive 0 [all_inputs]
read_spef [corner_spef $::env(SPEF) $corner $::env(VIEWS)/6_final_$corner.spef]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model $::env(VIEWS)/newberg_mgi_$corner.lib
