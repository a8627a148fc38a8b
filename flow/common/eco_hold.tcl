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
#
# At the top the full route took the ECO's setup from +0.248 ns on its
# estimates to -0.317 ns, and left nine slews at bank 0's BIST data pins and
# one load (newberg_mgi_eco_18, signoff_newberg_mgi_12). A level that sets
# ECO_ROUTED_SETUP_MARGIN repairs slew, load and setup here as well.
set hold_margin ""
if {[info exists ::env(ECO_ROUTED_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_ROUTED_HOLD_MARGIN)
}
set setup_margin ""
if {[info exists ::env(ECO_ROUTED_SETUP_MARGIN)]} {
  set setup_margin $::env(ECO_ROUTED_SETUP_MARGIN)
}
if {$hold_margin eq "" && $setup_margin eq ""} {
  puts "ECO hold: ECO_ROUTED_HOLD_MARGIN and ECO_ROUTED_SETUP_MARGIN are not set, no repair"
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

# A level may balance its clock leaves on the extraction ahead of the hold
# repair (flow/mgi_channel/routed_leaves.tcl).
set leaf_balance $::env(PROJECT_ROOT)/flow/$::env(DESIGN_NAME)/routed_leaves.tcl
set balance_leaves [file exists $leaf_balance]
set misses 0
if {$hold_margin ne ""} {
  incr misses [sta::endpoint_violation_count min]
}
if {$setup_margin ne ""} {
  incr misses [expr {[sta::endpoint_violation_count max] + [sta::max_slew_violation_count]
    + [sta::max_capacitance_violation_count]}]
}
if {$misses == 0 && !$balance_leaves} {
  puts "ECO hold: nothing to repair on the routed level"
  exit
}

# REPAIR
# The new cells are timed on placement estimates of their nets.
set block [ord::get_db_block]
remove_fillers
global_route -start_incremental -allow_congestion
set cells_before [cell_states]
set pins_before [net_states]
if {$setup_margin ne ""} {
  # The repair times its new nets on placement estimates, which read a routed
  # load up to a third low. In release run 4 a sg13g2_buf_1 of this repair
  # drove 321.7 fF against its 300 fF once the top was routed, and one of the
  # partition's ECO drove 190 fF with 1.21 ns of slew, so it inserts none.
  set_dont_use [get_lib_cells */sg13g2_buf_1]

  # SLEW AND LOAD ON THE EXTRACTION
  # repair_design judges nets on their placement estimates, where the nine
  # slews at bank 0's BIST data pins and the one load of newberg_mgi_eco_18
  # looked clean, and it left them. Each SRAM input over its slew limit on the
  # extraction gets a buffer beside the pin, and each driver over its load
  # limit one drive strength more. In release run 4 the partition's ECO left
  # a sg13g2_buf_1 of its fanout repair driving 190 fF with 1.21 ns of slew
  # into a multiplier, and four hold and placement buffers over 1.0 ns, so
  # the driver of any other pin over its slew limit also gets one drive
  # strength more.
  set fixed [dict create]
  foreach check {-max_slew -max_capacitance} {
    sta::redirect_string_begin
    report_check_types $check -violators
    set report [sta::redirect_string_end]
    foreach line [split $report "\n"] {
      if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]
          || [dict exists $fixed $pin_name]} {
        continue
      }
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin] != 1} {
        continue
      }
      dict set fixed $pin_name 1
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      if {$check eq "-max_slew" && [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name sram_pin_buffer -net_name sram_pin_buffered
        puts "ECO hold: buffered $pin_name beside the pin"
      } elseif {$check eq "-max_capacitance" && [$iterm isOutputSignal]
          && [regexp {^(sg13g2_\w+_)([0-9]+)$} [[$inst getMaster] getName] -> stem drive]
          && [llength [get_lib_cells -quiet */$stem[expr {$drive * 2}]]] > 0} {
        replace_cell [get_cells -of_objects $pin] $stem[expr {$drive * 2}]
        puts "ECO hold: sized [$inst getName] up to $stem[expr {$drive * 2}] for its load"
      } elseif {$check eq "-max_slew"} {
        set driver $iterm
        if {![$iterm isOutputSignal]} {
          set net [$iterm getNet]
          set driver ""
          if {$net ne "NULL"} {
            foreach other [$net getITerms] {
              if {[$other isOutputSignal]} {
                set driver $other
                break
              }
            }
          }
        }
        if {$driver eq ""} {
          continue
        }
        set driver_inst [$driver getInst]
        set driver_name [$driver_inst getName]
        if {[dict exists $fixed "driver $driver_name"]
            || ![regexp {^(sg13g2_\w+_)([0-9]+)$} [[$driver_inst getMaster] getName] -> stem drive]
            || [llength [get_lib_cells -quiet */$stem[expr {$drive * 2}]]] == 0} {
          continue
        }
        dict set fixed "driver $driver_name" 1
        replace_cell [sta::find_instance $driver_name] $stem[expr {$drive * 2}]
        puts "ECO hold: sized $driver_name up to $stem[expr {$drive * 2}] for the slew at $pin_name"
      }
    }
  }
  # SETUP ON THE EXTRACTION
  # Sizing keeps every net's extracted wire, so setup is first repaired by
  # sizing alone on the extraction. In release run 4 the partition's repair
  # on placement estimates met 0.242 ns there and read -0.358 ns once
  # routed, on a register output through five buffers of 140 to 220 fF into
  # the direct path's multiplier. Sizing alone on the finished ECO and its
  # extraction, in a session outside the flow, took two of those buffers up
  # and read +0.126 ns.
  repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap" -skip_pin_swap -verbose
  est::set_parasitics_src placement
  repair_design_helper
  repair_timing -setup -setup_margin $setup_margin -match_cell_footprint -skip_buffer_removal -verbose
}
est::set_parasitics_src placement
if {$balance_leaves} {
  source $leaf_balance
  if {$setup_margin ne ""} {
    repair_timing -setup -setup_margin $setup_margin -match_cell_footprint -skip_buffer_removal -verbose
  }
}
if {$hold_margin ne ""} {
  repair_timing -hold -hold_margin $hold_margin -match_cell_footprint -verbose
}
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
# One diode round, as the ECO's own rounds. A level whose global route
# accepts congestion passes that to the repair's reroute too, or the detailed
# route stops with DRT-0352.
if {$antenna_violations > 0 && $setup_margin ne ""} {
  set antenna_args {-diode_only}
  if {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS]} {
    lappend antenna_args {*}[lsearch -inline -all -exact $::env(GLOBAL_ROUTE_ARGS) -allow_congestion]
  }
  repair_antennas {*}$antenna_args
  detailed_route {*}[eco_route_args 6_eco_hold_antenna_drc.rpt]
  set violations [drt::detailed_route_num_drvs]
  set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_hold_antennas.log]
  puts "ECO hold: the diode round left $violations markers and $antenna_violations antenna nets"
  if {$violations > 0} {
    orfs_write_db $::env(RESULTS_DIR)/6_eco_hold_markers.odb
    error "ECO hold's diode round left $violations markers, see $::env(REPORTS_DIR)/6_eco_hold_antenna_drc.rpt"
  }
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
