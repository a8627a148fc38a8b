# ANTENNA GATES ON THE ROUTED ECO
# The last stage of each level, on its finished ECO. The routed repair ends
# with one diode round, which can leave a net over an antenna ratio, such as
# the test enable of seven clock gates at 536.9 against 200 on Metal3 at one
# sg13g2_slgcp_1 (gate area 0.181 um2) with a diode already on another part of
# the net. Each gate pin that still breaks a rule is taken off its net by an
# sg13g2_buf_8 beside it, whose input has four times that gate area
# (0.725 um2), so the wire that reached the pin now charges the larger gate.
# Only the changed nets are routed again. A diode round follows if a net is
# still over, and the stage fails if a marker or an antenna net is left.
# Where no net breaks a rule, the stage changes nothing and leaves a flag that
# tells its make rule to keep the finished files as they are.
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
    error "ECO antennas input $spef is missing"
  }
  read_spef -corner $corner $spef
}
report_slack "antennas, before"

# VIOLATING GATE PINS
# The report lists each net, then each pin with its layers; a pin whose block
# holds a VIOLATED line breaks a rule.
proc violating_pins {report} {
  set found {}
  set net ""
  set pin ""
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match "*VIOLATED*" $line]} {
      if {$net eq "" || $pin eq ""} {
        error "ECO antennas: a violation in $report outside a net and pin block"
      }
      if {[lsearch -exact $found [list $net $pin]] < 0} {
        lappend found [list $net $pin]
      }
    }
  }
  close $handle
  return $found
}

set report $::env(REPORTS_DIR)/6_eco_antennas_before.log
set antenna_nets [check_antennas -report_file $report]
puts "ECO antennas: $antenna_nets antenna nets on the finished ECO"
set unchanged $::env(RESULTS_DIR)/6_eco_antennas.unchanged
file delete $unchanged
if {$antenna_nets == 0} {
  puts "ECO antennas: nothing to repair"
  close [open $unchanged w]
  exit
}
set pins [violating_pins $report]
if {![llength $pins]} {
  error "ECO antennas: $antenna_nets antenna nets, but no violating pin read from $report"
}

# Buffers
remove_fillers
global_route -start_incremental -allow_congestion
set cells_before [cell_states]
set pins_before [net_states]
foreach item $pins {
  lassign $item net_name pin_name
  set net [get_nets $net_name]
  set pin ""
  foreach candidate [get_pins -of_objects $net] {
    if {[get_full_name $candidate] eq $pin_name} {
      set pin $candidate
    }
  }
  if {$pin eq ""} {
    error "ECO antennas: pin $pin_name is not on net $net_name"
  }
  if {[get_property $pin direction] ne "input"} {
    error "ECO antennas: $pin_name is no input, so a buffer cannot take it off the net"
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] located x y
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins [list $pin] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name antenna_buffer -net_name antenna_buffered
  puts "ECO antennas: buffered $pin_name off $net_name"
}
place_new_cells $cells_before

# Route
unwire_changed $cells_before $pins_before
global_route -end_incremental -allow_congestion
detailed_route {*}[eco_route_args 6_eco_antennas_drc.rpt]
set violations [drt::detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas_after.log]
puts "ECO antennas: detailed routing left $violations markers and $antenna_nets antenna nets"
if {$violations == 0 && $antenna_nets > 0} {
  repair_antennas -diode_only -allow_congestion
  detailed_route {*}[eco_route_args 6_eco_antennas_diode_drc.rpt]
  set violations [drt::detailed_route_num_drvs]
  set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas_after.log]
  puts "ECO antennas: the diode round left $violations markers and $antenna_nets antenna nets"
}
if {$violations > 0 || $antenna_nets > 0} {
  orfs_write_db $::env(RESULTS_DIR)/6_eco_antennas_markers.odb
  error "ECO antennas left $violations markers and $antenna_nets antenna nets"
}
if {![design_is_routed]} {
  error "ECO antennas left unrouted nets"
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
report_slack "antennas, after"
