# ROUTING
export PRE_GLOBAL_ROUTE_TCL ?= $(PROJECT_ROOT)/flow/common/global_route.tcl
export GLOBAL_ROUTE_ARGS ?= -congestion_iterations 30 -congestion_report_iter_step 10 -verbose
# Repair on the global route's parasitics, then antenna diodes with a margin,
# since the routed wires come out somewhat longer than their guides.
export SKIP_INCREMENTAL_REPAIR ?= 0
export GRT_ANTENNA_ITERATIONS ?= 5
export GRT_ANTENNA_MARGIN = 30
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
