source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc

# SETUP REPAIR
# Only setup is repaired here. Hold waits for the clock tree: repaired against ideal
# clocks, it strung chains of delay buffers across setup-critical paths.
set padding 0
if { [info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] } {
  set padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
set_placement_padding -global -left $padding -right $padding
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
global_connect

estimate_parasitics -placement
report_worst_slack -max
orfs_write_db $::env(RESULTS_DIR)/3_place.odb
