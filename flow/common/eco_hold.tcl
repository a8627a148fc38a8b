# The ECO repairs hold before its full route, on estimates of the nets that it
# changed, and the route then moves clock and scan nets. In the clean-checkout
# build at 531c9ac a scan link between two shadow groups of the partition
# missed hold by 0.070 ns at fast after a repair to a 0.1 ns margin, because
# the routed clock split buffer put the capture clock 0.23 ns late
# (signoff_mgi_channel_11). A level that sets ECO_ROUTED_HOLD_MARGIN therefore
# repairs hold once more on the routed ECO and its own extraction. It runs in a
# session of its own on the database that the ECO wrote ahead of its
# extraction, because extraction leaves the wires unfit for another detailed
# route (DRT-1010).
if {![info exists ::env(ECO_ROUTED_HOLD_MARGIN)] || $::env(ECO_ROUTED_HOLD_MARGIN) eq ""} {
  puts "ECO hold: ECO_ROUTED_HOLD_MARGIN is not set, no repair"
  exit
}

source $::env(SCRIPTS_DIR)/load.tcl

# LOAD
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb

set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PROJECT_ROOT)/flow/common/layer_rc.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_nets.tcl

foreach corner $::env(CORNERS) {
  set spef $::env(OBJECTS_DIR)/6_eco_$corner.spef
  if {![file exists $spef]} {
    error "ECO hold input $spef is missing"
  }
  read_spef -corner $corner $spef
}
report_slack "hold, routed"
if {[sta::endpoint_violation_count min] == 0} {
  puts "ECO hold: no hold violator on the routed level"
  exit
}

# REPAIR
# The new cells are timed on placement estimates of their nets.
set block [ord::get_db_block]
remove_fillers
global_route -start_incremental -allow_congestion
set cells_before [cell_states]
set pins_before [net_states]
est::set_parasitics_src placement
repair_timing -hold -hold_margin $::env(ECO_ROUTED_HOLD_MARGIN) -match_cell_footprint -verbose
place_new_cells $cells_before

# ROUTE
unwire_changed $cells_before $pins_before
global_route -end_incremental -allow_congestion
detailed_route {*}[eco_route_args 6_eco_hold_drc.rpt]
set violations [drt::detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_hold_antennas.log]
puts "ECO hold: detailed routing left $violations markers and $antenna_violations antenna nets"
if {$violations > 0} {
  orfs_write_db $::env(RESULTS_DIR)/6_eco_hold_markers.odb
  error "ECO hold repair left $violations markers, see $::env(REPORTS_DIR)/6_eco_hold_drc.rpt"
}
if {$antenna_violations > 0} {
  puts "ECO WARNING: $antenna_violations antenna violations are left for sign-off, see $::env(REPORTS_DIR)/6_eco_hold_antennas.log"
}
if {![design_is_routed]} {
  error "The ECO's hold repair left unrouted nets"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# SLACK AFTER
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [corner_spef $::env(OBJECTS_DIR)/6_eco.spef $corner $::env(OBJECTS_DIR)/6_eco_$corner.spef]
}
report_slack "hold, after"
