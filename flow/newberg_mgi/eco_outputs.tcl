# SRAM OUTPUT LOADS ON THE ROUTED ECO
# The ECO buffers the SRAM outputs that are near their load limit on the
# routed base, but its full route can still lengthen others: one scenario
# bank output grew to 64.5 fF against its 64 fF after it. This stage runs on
# the finished ECO and its own extraction. Each SRAM output above seven
# eighths of the 64 fF limit gets a buffer beside its pin that takes over the
# net, and only the changed nets are routed again. Sign-off's extraction read
# these loads up to 1% higher than the flow's.
source $::env(SCRIPTS_DIR)/load.tcl

# LOAD
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb

set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/common/layer_rc.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_nets.tcl
foreach corner $::env(CORNERS) {
  set spef $::env(OBJECTS_DIR)/6_eco_$corner.spef
  if {![file exists $spef]} {
    error "ECO outputs input $spef is missing"
  }
  read_spef -corner $corner $spef
}
report_slack "outputs, before"

# SRAM outputs near the limit
set load_limit 0.056
set heavy {}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      continue
    }
    sta::redirect_string_begin
    report_net -digits 4 [get_full_name $net]
    set report [sta::redirect_string_end]
    if {![regexp {Total capacitance: ([0-9.]+)-([0-9.]+)} $report -> low high]} {
      error "ECO outputs: no capacitance reported for net [get_full_name $net]"
    }
    if {$high > $load_limit} {
      lappend heavy [list $pin $net $high]
    }
  }
}
if {![llength $heavy]} {
  puts "ECO outputs: no SRAM output above [expr {$load_limit * 1000}] fF"
  exit
}

# Buffers
remove_fillers
global_route -start_incremental -allow_congestion
set cells_before [cell_states]
set pins_before [net_states]
foreach item $heavy {
  lassign $item pin net high
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name load_buffer -net_name load_buffered
  puts [format "ECO outputs: buffered %s beside %s, %.1f fF" [get_full_name $net] [get_full_name $pin] [expr {$high * 1000}]]
}
place_new_cells $cells_before

# Route
unwire_changed $cells_before $pins_before
global_route -end_incremental -allow_congestion
detailed_route {*}[eco_route_args 6_eco_outputs_drc.rpt]
set violations [drt::detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_outputs_antennas.log]
puts "ECO outputs: detailed routing left $violations markers and $antenna_violations antenna nets"
# An antenna net is left to the antenna stage that follows this one.
if {$violations > 0} {
  orfs_write_db $::env(RESULTS_DIR)/6_eco_outputs_markers.odb
  error "ECO outputs left $violations markers"
}
if {![design_is_routed]} {
  error "ECO outputs left unrouted nets"
}

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Slack after
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [corner_spef $::env(OBJECTS_DIR)/6_eco.spef $corner $::env(OBJECTS_DIR)/6_eco_$corner.spef]
}
report_slack "outputs, after"
