# PORT BUDGETS
# The budgets count from the registers' mean arrival, which exists only once the
# tree is built, so the constraints are read again with propagated clocks. The
# flow has unset SDC_FILE by now and passes the path as LEVEL_SDC.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_min_period
report_worst_slack -max
report_worst_slack -min

# REPAIR
# A level can narrow this repair with CTS_REPAIR_TIMING_ARGS.
set repair_args {}
if {[env_var_exists_and_non_empty CTS_REPAIR_TIMING_ARGS]} {
  set repair_args $::env(CTS_REPAIR_TIMING_ARGS)
}
repair_timing_helper {*}$repair_args
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
