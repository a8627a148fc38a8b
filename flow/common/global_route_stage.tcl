source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

# GLOBAL ROUTE
# The tree's nets carry a double-spacing rule. Under overflow the router drops
# such a rule from one net at a time and starts its iterations again, which
# at the top ran ten rounds without an end, so the rules are taken off first.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "Took the non-default rule off $ruled clock nets"

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Slew, capacitance and timing are repaired on the routed estimate, and every
# moved or new cell is rerouted incrementally. Where the level's global route
# may end with overflow, so may each incremental reroute.
set incremental_args [lsearch -inline -all -exact $::env(GLOBAL_ROUTE_ARGS) -allow_congestion]
if {!$::env(SKIP_INCREMENTAL_REPAIR)} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  repair_design_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental {*}$incremental_args -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

  estimate_parasitics -global_routing
  set repair_args {}
  if {[env_var_exists_and_non_empty GRT_REPAIR_TIMING_ARGS]} {
    set repair_args $::env(GRT_REPAIR_TIMING_ARGS)
  }
  repair_timing_helper {*}$repair_args
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental {*}$incremental_args -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
}

# ANTENNAS
# The repair reroutes the nets that it changes, and where the level accepts
# congestion that reroute must too, or it stops with GRT-0232.
if {$::env(GRT_ANTENNA_ITERATIONS) > 0} {
  repair_antennas -iterations $::env(GRT_ANTENNA_ITERATIONS) -ratio_margin $::env(GRT_ANTENNA_MARGIN) {*}$incremental_args
  check_placement -verbose
}
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
