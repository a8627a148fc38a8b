source $::env(SCRIPTS_DIR)/load.tcl

# LOAD
# The finished level comes from the base variant, and every output goes to
# this variant's results.
set source_dir $::env(ECO_SOURCE)
foreach name {6_final.odb 6_final.spef} {
  if {![file exists $source_dir/$name]} {
    error "ECO input $source_dir/$name is missing"
  }
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_dir/6_final.odb

set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PROJECT_ROOT)/flow/common/layer_rc.tcl

# A partition's timing view has one arc for each output, from its latest clock
# path, while flat timing found the earliest path up to 0.37 ns shorter (1.93
# against 2.30 ns at the slow corner). For the hold repair the partitions'
# own delays are taken earlier by PARTITION_EARLY_DERATE.
if {[env_var_exists_and_non_empty PARTITION_EARLY_DERATE]} {
  set partitions [get_cells -quiet -filter "ref_name == mgi_channel" *]
  if {[llength $partitions] == 0} {
    error "PARTITION_EARLY_DERATE is set, but the level holds no partition"
  }
  set_timing_derate -early $::env(PARTITION_EARLY_DERATE) -cell_delay $partitions
}

# Sign-off's extraction of each corner, where ECO_SPEF_DIR names a sign-off
# run's parasitics; the flow's single extraction otherwise.
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
foreach corner $::env(CORNERS) {
  if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    set spef $::env(ECO_SPEF_DIR)/[dict get $corner_names $corner].spef
    if {![file exists $spef]} {
      error "ECO input $spef is missing"
    }
  } else {
    set spef [corner_spef $source_dir/6_final.spef $corner $::env(OBJECTS_DIR)/6_final_$corner.spef]
  }
  puts "ECO reads $spef at the $corner corner"
  read_spef -corner $corner $spef
}

source $::env(PROJECT_ROOT)/flow/common/eco_nets.tcl
report_slack before
report_tns -digits 3

# CELLS AND NETS BEFORE
set block [ord::get_db_block]
remove_fillers

set cells_before [cell_states]
set pins_before [net_states]

# REPAIR
# Nets that the repair leaves alone keep their extracted parasitics. Slew and
# capacitance are repaired on placement estimates of the changed nets, because
# with routed parasitics repair_design builds its trees from the stored guides,
# and those stopped short of a pin (RSZ-0074). repair_timing switches to the
# routed source by itself.
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
global_route -start_incremental -allow_congestion

# SLEW AT THE SRAMS
# repair_design judges the nets into the SRAMs' pins on its placement estimate,
# where they look clean, while the extracted wires give up to 0.72 ns against
# the pins' 0.60. The driver of each slew violator is therefore sized up by one
# drive strength first, on the extracted parasitics.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} {
    continue
  }
  set cell [get_cells -of_objects $driver]
  if {![regexp {^(sg13g2_\w+_)([0-9]+)$} [get_property $cell ref_name] -> stem drive]} {
    continue
  }
  set stronger $stem[expr {$drive * 2}]
  if {[llength [get_lib_cells -quiet */$stronger]] > 0 && [replace_cell [get_full_name $cell] $stronger]} {
    puts "ECO sized [get_full_name $cell] up to $stronger for the slew at $pin_name"
  }
}

# CLOCK FANOUT
# The kit's fanout limit of 8 holds on clock nets too, and the tree builder left
# two roots driving 16 loads. Their loads are split by position into groups of
# at most 8, each behind a buffer of its own beside the group. The loads are
# ordered along the longer side of their box: ordered by x alone, the groups
# of a tall net each spanned its whole height, and in the clean-checkout build
# one such buffer in the partition drove 206 fF once routed and put a
# register's clock 0.26 ns late, 0.064 ns past a scan link's hold
# (signoff_mgi_channel_10).
set clock_fanout_limit 8
set split_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
  }
  if {[llength $loads] <= $clock_fanout_limit} {
    continue
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [lsort -integer -index [expr {$height > $width ? 1 : 0}] $loads]
  set groups [expr {([llength $loads] + $clock_fanout_limit - 1) / $clock_fanout_limit}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set start 0} {$start < [llength $loads]} {incr start $size} {
    set group [lrange $loads $start [expr {$start + $size - 1}]]
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach load $group {
      lassign $load x y pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins $pin
    }
    set count [llength $pins]
    set location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location $location \
      -buffer_name clock_split -net_name clock_split_net
  }
  puts "ECO split the [llength $loads] loads of [$net getName] into $groups groups"
  incr split_nets
}
puts "ECO split $split_nets clock nets over the fanout limit"

# SLOW CLOCK PINS
# The tree builder can hang a few sinks on a leaf buffer far away (1.4 mm at
# the top), and their clock pins then see slow slews, which repair_design
# leaves alone on clock nets. Register clock pins over 0.16 ns at the slow
# corner (about 0.12 ns at the typical one) get a buffer of their own at their
# centre, one for each group that lies within 150 um. The clock pins of SRAMs
# and partitions are left out: at the top a buffer ahead of each partition's
# clock pin moved its whole tree later, and setup and hold across its edge
# fell to -8.25 and -3.43 ns.
set clock_pin_slew 0.16
set group_reach [ord::microns_to_dbu 150]
set slow_clock_pins [dict create]
# A level that balances its leaves in the ECO sets ECO_CLOCK_PIN_BUFFERS to 0,
# because a buffer on a register's clock pin would move that register away
# from its leaf's balanced arrival.
set clock_pin_candidates {}
if {![env_var_equals ECO_CLOCK_PIN_BUFFERS 0]} {
  set clock_pin_candidates [all_registers -clock_pins]
}
foreach pin $clock_pin_candidates {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    continue
  }
  if {[get_property $pin slew_max] > $clock_pin_slew} {
    dict lappend slow_clock_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set leaf_buffers 0
dict for {net_name pins} $slow_clock_pins {
  set groups {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index 0] seed_x seed_y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_reach} {
        lset groups $index [concat [lindex $groups $index] [list [list $x $y $pin]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list [list $x $y] [list $x $y $pin]]
    }
  }
  foreach group $groups {
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach sink [lrange $group 1 end] {
      lassign $sink x y pin
      lappend loads $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $loads]
    set location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location $location \
      -buffer_name clock_leaf -net_name clock_leaf_net
    puts "ECO buffered $count slow clock pins of $net_name at $location"
    incr leaf_buffers
  }
}
puts "ECO inserted $leaf_buffers clock leaf buffers"

# LEVEL REPAIRS
# A level can add repairs of its own on the extracted parasitics. They come
# after the clock repairs above, so that a level that balances its clock
# leaves sees every new clock buffer.
set level_repairs $::env(PROJECT_ROOT)/flow/$::env(DESIGN_NAME)/eco_loads.tcl
if {[file exists $level_repairs]} {
  source $level_repairs
}

est::set_parasitics_src placement
repair_design_helper

# Sign-off read the partition 0.28 ns worse in setup than the ECO's own
# extraction after its repair, because new buffers are judged on placement
# estimates. The ECO therefore repairs setup to a wider margin than the flow.
set ::env(SETUP_SLACK_MARGIN) 0.3
# At the top the repair stopped with GRT-0703, once after about 3,000 moves and
# 1,071 new buffers and once after 14 moves, on a net whose routed estimate
# missed a new pin. Restarts inside a new incremental route stopped the same
# way within a few moves, and a sizing-only repair then stopped with GRT-0013
# when it merged two nets. The moves made so far stand. The incremental route
# is then closed, which routes the changed nets, the repair goes on without a
# global route, on placement estimates of the changed nets, and the level is
# routed again in full at the end.
set ::eco_incremental 1
if {[catch {repair_timing_helper} message]} {
  if {![string match *GRT-0703* $message]} {
    error $message
  }
  puts "ECO repair stopped with $message; the incremental route is closed and the repair goes on without it"
  global_route -end_incremental -allow_congestion
  set ::eco_incremental 0
  est::set_parasitics_src placement
  repair_timing_helper
}

# REBUFFER CHAINS
# At the top the repair strung 36 rebuffer cells in a row on the correction
# unit's worst path (5.5 ns after the reroute), so chains are taken out here as
# after the tree, where a level sets REBUFFER_CHAIN_LIMIT.
if {[env_var_exists_and_non_empty REBUFFER_CHAIN_LIMIT]} {
  source $::env(PROJECT_ROOT)/flow/common/rebuffer_chains.tcl
  # Inside an incremental global route the removal stopped with GRT-0703 on
  # the rejoined nets, so that route is closed around it. The rejoined nets
  # are then routed only where the level routes every net again.
  if {$::eco_incremental} {
    global_route -end_incremental -allow_congestion
  }
  set removed [remove_rebuffer_chains $::env(REBUFFER_CHAIN_LIMIT)]
  if {$::eco_incremental} {
    global_route -start_incremental -allow_congestion
  }
  est::set_parasitics_src placement
  if {$removed > 0} {
    repair_design_helper
    if {[catch {repair_timing_helper -skip_buffering -skip_buffer_removal} message]} {
      if {![string match *GRT-0703* $message]} {
        error $message
      }
      puts "ECO repair after the chain removal stopped with $message"
    }
  }
  report_slack "after the chain removal"
}

# SLEW AFTER THE REPAIR
# The hold repair puts its delay cells at the driver end of a net. In the
# partition five of them drove 200 um of wire into the delay SRAM's A_DIN
# pins, with up to 0.93 ns of slew against 0.60, so slew and load are repaired
# once more on the new nets.
est::set_parasitics_src placement
repair_design_helper

# That repair judges the new nets on placement estimates, and in the
# clean-checkout build (signoff_mgi_channel_10) two delay cells 230 um from
# the delay SRAM's A_DIN pins still read 0.95 and 0.84 ns once routed. A level
# that sets ::eco_sram_pin_span gives each SRAM input on a net that long, or
# driven by a delay cell, a buffer beside the pin.
if {[info exists ::eco_sram_pin_span]} {
  source $::env(PROJECT_ROOT)/flow/common/sram_pins.tcl
  puts "ECO buffered [sram_pin_buffers $::eco_sram_pin_span 1] SRAM input pins after the repair"
}

# Only new, resized or moved cells may move in legalization, so that the
# routing of their neighbours stands.
set placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTE
unwire_changed $cells_before $pins_before

if {$::eco_incremental} {
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
} else {
  # The changed nets after the incremental route was closed have no guides,
  # so every net is routed again.
  set ::eco_full_route 1
}

set antenna_args {}
if {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS]} {
  set antenna_args [lsearch -inline -all -exact $::env(GLOBAL_ROUTE_ARGS) -allow_congestion]
}

# A level can ask for every signal net to be routed again, globally and then
# in detail, where an incremental route does not converge.
if {[info exists ::eco_full_route] && $::eco_full_route} {
  set unwired 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  puts "ECO removed the wires of all $unwired signal nets"

  # A level can give its full route layer adjustments of its own.
  if {[info exists ::eco_route_adjustments]} {
    foreach {layers adjustment} $::eco_route_adjustments {
      set_global_routing_layer_adjustment $layers $adjustment
    }
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_full.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

  # A guide more than one gcell inside a hardened block, on a layer that the
  # block obstructs, ends in shorts against the block. Such guides are counted
  # for the log.
  set grid_x [[$block getGCellGrid] getGridX]
  set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set blocks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set layers {}
    foreach obstruction [$master getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer ne "NULL"} {
        dict set layers [$layer getName] 1
      }
    }
    set box [$inst getBBox]
    lappend blocks [list [expr {[$box xMin] + $gcell}] [expr {[$box yMin] + $gcell}] \
      [expr {[$box xMax] - $gcell}] [expr {[$box yMax] - $gcell}] $layers]
  }
  set inner_guides 0
  set inner_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set found 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      foreach inner $blocks {
        lassign $inner x1 y1 x2 y2 layers
        if {[dict exists $layers $layer] && [$box xMax] > $x1 && [$box xMin] < $x2
            && [$box yMax] > $y1 && [$box yMin] < $y2} {
          incr inner_guides
          set found 1
          break
        }
      }
    }
    incr inner_nets $found
  }
  puts "ECO global route: $inner_guides guides of $inner_nets nets run inside a hardened block"

  # ANTENNAS ON THE GLOBAL ROUTE
  # Diodes and jumpers go in before the detailed route, so that its one run
  # takes them. A repair on the detailed wires needs a second detailed route,
  # which starts again from every net of the level.
  repair_antennas -iterations 3 -ratio_margin $::env(GRT_ANTENNA_MARGIN) {*}$antenna_args
}

# DETAILED ROUTE
set route_args [eco_route_args 6_eco_drc.rpt]
detailed_route {*}$route_args

# Rerouted long nets can break the antenna rule again (three did here), and
# only a few nets are new, so antennas are repaired whatever the main route
# was told. A diode's own reroute left one net over the rule once, so the
# repair goes round up to three times.
# A level can give these rounds arguments of its own (::eco_antenna_round_args).
set antenna_rounds 3
if {[info exists ::eco_antenna_rounds]} {
  set antenna_rounds $::eco_antenna_rounds
}
set antenna_round_args $antenna_args
if {[info exists ::eco_antenna_round_args]} {
  lappend antenna_round_args {*}$::eco_antenna_round_args
}
for {set round 0} {$round < $antenna_rounds} {incr round} {
  if {![repair_antennas {*}$antenna_round_args]} {
    break
  }
  detailed_route {*}$route_args
}
# At the top 35 shorts stayed after 20 passes, between a partition and three
# nets into its pins. The nets that the report names, and every net with a pin
# within 10 um of a marker, lose their wires and are routed again from new
# guides, up to twice.
proc marker_nets {report_file} {
  set block [ord::get_db_block]
  set report [open $report_file]
  set text [read $report]
  close $report
  set nets [dict create]
  foreach name [regexp -all -inline {net:\S+} $text] {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  set margin [ord::microns_to_dbu 10]
  set boxes {}
  foreach {-> x1 y1 x2 y2} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
    lappend boxes [list [expr {[ord::microns_to_dbu $x1] - $margin}] [expr {[ord::microns_to_dbu $y1] - $margin}] \
      [expr {[ord::microns_to_dbu $x2] + $margin}] [expr {[ord::microns_to_dbu $y2] + $margin}]]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $nets [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        continue
      }
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return [dict values $nets]
}

# A signal pin right beside a TopMetal1 strap's via stack kept its net shorted
# to VDD at the top through two complete routes. The cells with a pin of a net
# shorted to a supply within 3 um of the marker therefore move 6 um along
# their row, away from it, before their nets are routed again. Only the moved
# cells may move in legalization.
proc move_supply_short_cells {report_file} {
  set block [ord::get_db_block]
  set report [open $report_file]
  set text [read $report]
  close $report
  set margin [ord::microns_to_dbu 3]
  set step [ord::microns_to_dbu 6]
  set moved [dict create]
  foreach {-> sources x1 y1 x2 y2} [regexp -all -inline \
    {violation type: Short\s+srcs: ([^\n]*)\n\s+bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
    set names [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]
    if {[llength $names] != 2 || ([lsearch -exact $names VDD] < 0 && [lsearch -exact $names VSS] < 0)} {
      continue
    }
    set signal [lsearch -inline -not -regexp $names {^(VDD|VSS)$}]
    set net [$block findNet $signal]
    if {$signal eq "" || $net eq "NULL"} {
      continue
    }
    set box_x1 [expr {[ord::microns_to_dbu $x1] - $margin}]
    set box_y1 [expr {[ord::microns_to_dbu $y1] - $margin}]
    set box_x2 [expr {[ord::microns_to_dbu $x2] + $margin}]
    set box_y2 [expr {[ord::microns_to_dbu $y2] + $margin}]
    set centre [expr {([ord::microns_to_dbu $x1] + [ord::microns_to_dbu $x2]) / 2}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst isFixed] || [dict exists $moved [$inst getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found || $x < $box_x1 || $x > $box_x2 || $y < $box_y1 || $y > $box_y2} {
        continue
      }
      lassign [$inst getLocation] inst_x inst_y
      set shift [expr {$x < $centre ? -$step : $step}]
      $inst setLocation [expr {$inst_x + $shift}] $inst_y
      dict set moved [$inst getName] $inst
      puts "ECO moved [$inst getName] [expr {$shift > 0 ? {east} : {west}}] off a short of $signal to a supply"
    }
  }
  if {[dict size $moved]} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
  return [dict values $moved]
}

# Each of these rounds is a whole detailed route again, so a level can take
# fewer.
set marker_rounds 2
if {[info exists ::eco_marker_rounds]} {
  set marker_rounds $::eco_marker_rounds
}
set violations [drt::detailed_route_num_drvs]
for {set round 0} {$round < $marker_rounds && $violations > 0} {incr round} {
  global_route -start_incremental {*}$antenna_args
  set moved [move_supply_short_cells $::env(REPORTS_DIR)/6_eco_drc.rpt]
  set nets [dict create]
  foreach net [marker_nets $::env(REPORTS_DIR)/6_eco_drc.rpt] {
    dict set nets [$net getName] $net
  }
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  set unwired 0
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  global_route -end_incremental {*}$antenna_args
  puts "ECO routes $unwired nets again for $violations violations"
  detailed_route {*}$route_args
  set violations [drt::detailed_route_num_drvs]
}
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log]

puts "ECO detailed routing left $violations markers and $antenna_violations antenna nets"
# A layout with markers is no finished level. It is kept under another name
# for inspection, and the ECO fails.
if {$violations > 0} {
  orfs_write_db $::env(RESULTS_DIR)/6_eco_markers.odb
  error "ECO detailed routing left $violations markers, see $::env(REPORTS_DIR)/6_eco_drc.rpt and $::env(RESULTS_DIR)/6_eco_markers.odb"
}
if {$antenna_violations > 0} {
  puts "ECO WARNING: $antenna_violations antenna violations are left for sign-off, see $::env(REPORTS_DIR)/6_eco_antennas.log"
}
if {![design_is_routed]} {
  error "The ECO left unrouted nets"
}

# ORPHANED CELLS
# A repair stopped by GRT-0703 in the middle of a buffer removal left that
# buffer in place with none of its pins connected (hold15304 in the
# partition), which sign-off's structure check fails as undriven. Such cells
# are taken out once the resizer has done its last repair: taken out before
# the slew repair after the hold repair, one (u_delay_ram/place15223) stopped
# that repair with ORD-2018, "Pin is not ITerm or BTerm or modITerm".
set orphans {}
foreach inst [$block getInsts] {
  set signals 0
  set connected 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    incr signals
    if {[$iterm getNet] ne "NULL"} {
      set connected 1
      break
    }
  }
  if {$signals > 0 && !$connected} {
    lappend orphans $inst
  }
}
foreach inst $orphans {
  puts "ECO took out [$inst getName], which had no signal pin connected"
  odb::dbInst_destroy $inst
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The final report of this variant starts from these. They are written ahead
# of extraction, which drops the routing's patches.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc

# SLACK AFTER
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_eco.spef

# The extraction is nominal, and each corner reads it at its own scale.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [corner_spef $::env(OBJECTS_DIR)/6_eco.spef $corner $::env(OBJECTS_DIR)/6_eco_$corner.spef]
}
report_slack after
report_tns -digits 3
