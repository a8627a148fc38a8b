set level $::env(LEVEL)

# CORNERS
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set views build/flow/results/ihp-sg13g2/mgi_channel/base
if {$level eq "mgi_channel"} {
  set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
} else {
  set macros {RM_IHPSG13_1P_256x64_c2_bm_bist}
}
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $sram/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/${macro}_fast_1p32V_m55C.lib
}
if {$level eq "newberg_mgi"} {
  read_liberty -corner slow $views/mgi_channel_slow.lib
  read_liberty -corner fast $views/mgi_channel_fast.lib
}
read_db $::env(ODB)
read_sdc constraints/${level}_func.sdc
source $::env(PROJECT_ROOT)/flow/common/layer_rc.tcl
estimate_parasitics -placement

# SUMMARY
# Clocks are still ideal, so skew and insertion are not in these figures.
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "SUMMARY %s wns_ns %.3f tns_ns %.3f hold_ns %.3f" $level \
  [expr {min(0.0, $setup) * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] [expr {$hold * 1e9}]]
report_worst_slack -max
report_tns -max
report_worst_slack -min

# PATHS
# The worst paths of all come first, then paths from the ports and paths between
# registers apart, because a port budget and a long register path call for
# different fixes.
puts "WORST PATHS"
report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pin} -format full_clock_expanded -digits 3
report_checks -path_delay max -scenes slow -format end -group_path_count 40 -endpoint_path_count 1
puts "PORT PATHS"
report_checks -path_delay max -scenes slow -from [all_inputs] -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pin} -format full_clock_expanded -digits 3
report_checks -path_delay max -scenes slow -to [all_outputs] -group_path_count 3 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pin} -format full_clock_expanded -digits 3
puts "REGISTER PATHS"
report_checks -path_delay max -scenes slow -from [all_registers] -to [all_registers] -group_path_count 12 \
  -endpoint_path_count 1 -fields {fanout capacitance slew input_pin} -format full_clock_expanded -digits 3
report_checks -path_delay max -scenes slow -from [all_registers] -to [all_registers] -format end \
  -group_path_count 60 -endpoint_path_count 1
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew} -digits 3
