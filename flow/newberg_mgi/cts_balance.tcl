# TIMING WITH THE TREE
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

# CLOCK NETS
# The tree builder left three root nets of 16 loads against the kit's fanout
# limit of 8, and leaf nets of the sparse ungated register tree whose sinks lay
# up to 1.4 mm from their driver, with 0.58 ns of slew at their clock pins.
# Every clock net is walked from its port. Sinks farther than the reach from
# their driver get a buffer among them, and a net that still has more than 8
# loads is split into groups of up to 8, each behind a buffer of its own so
# that its loads stay level.
proc tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]
    || [string match sg13g2_*lgcp_* $master]}]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc pin_arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  foreach clock [dict keys $times] {
    if {[dict exists $times $clock $corner]} {
      return [sta::time_sta_ui [dict get $times $clock $corner]]
    }
  }
  utl::error FLW 924 "No $corner clock arrival at [get_full_name $pin]"
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc driver_location {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [location $driver]
  }
  lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Loads as {x y iterm}, sorted by x
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list {*}[location $iterm] $iterm]
    }
  }
  return [lsort -real -index 0 $loads]
}

proc centroid {loads} {
  set x 0.0
  set y 0.0
  foreach load $loads {
    set x [expr {$x + [lindex $load 0]}]
    set y [expr {$y + [lindex $load 1]}]
  }
  return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

# insert_buffer may add a number to the name given, so each new cell is found
# as the driver of the load that it went in front of.
proc chain_head {load} {
  set iterm [sta::sta_to_db_pin $load]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 926 "No driver on [[$iterm getNet] getName]"
  }
  return [get_pins [[$driver getInst] getName]/A]
}

# Each net with the clock gate or port above it, each tree buffer as
# {x y output_net} under that gate or port, and the latest slow arrival at the
# loads of each net that a tree buffer drives, read before the tree changes
set nets {}
set ::clock_domains [dict create]
set ::clock_taps [dict create]
set ::clock_arrivals [dict create]
set queue {}
foreach port {clk axi_clk jtag_tck} {
  lappend queue [list [[$block findBTerm $port] getNet] $port]
}
while {[llength $queue]} {
  lassign [lindex $queue 0] net domain
  set queue [lrange $queue 1 end]
  if {[dict exists $::clock_domains $net]} {
    continue
  }
  lappend nets $net
  dict set ::clock_domains $net $domain
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![tree_cell $inst]} {
      continue
    }
    set below [expr {[string match *lgcp* [[$inst getMaster] getName]] ? [$inst getName] : $domain}]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      lappend queue [list [$output getNet] $below]
      if {$below eq $domain} {
        dict lappend ::clock_taps $domain [list {*}[location $output] [$output getNet]]
      }
    }
  }
}
sta::worst_slack_cmd max
foreach net $nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![tree_cell [$driver getInst]]} {
    continue
  }
  set latest 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set latest [expr {max($latest, [pin_arrival [sta_pin $iterm] slow])}]
    }
  }
  dict set ::clock_arrivals $net $latest
}

# A group of far sinks takes its buffer's input from a tree net of its own
# gate or port whose driver stands within the tap reach. The net whose loads
# arrive nearest to the original driver's input, and not later than it by more
# than the tolerance, is chosen, as the new buffer takes that driver's place.
# A group tapped early is delayed with its leaf net later on. Where no tap is
# near, repeaters at most spacing apart lead back to the original driver.
proc drive_group {net loads} {
  set tap_reach 300.0
  set spacing 400.0
  set wire_delay 0.0001
  set tolerance 0.1
  set pins [lmap load $loads {sta_pin [lindex $load 2]}]
  set center [centroid $loads]
  # New nets are named apart from their buffers: SPEF readers and Yosys took a
  # net and a cell of one name for the same object.
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $center \
    -buffer_name clock_group -net_name clock_group_net
  set input [sta::sta_to_db_pin [chain_head [lindex $pins 0]]]

  set driver [$net getFirstOutput]
  set upstream "NULL"
  if {$driver ne "NULL" && [tree_cell [$driver getInst]]} {
    set upstream [[[$driver getInst] findITerm A] getNet]
  }
  set best ""
  if {[dict exists $::clock_arrivals $upstream]} {
    set wanted [dict get $::clock_arrivals $upstream]
    foreach tap [dict get $::clock_taps [dict get $::clock_domains $net]] {
      lassign $tap x y tap_net
      set length [distance [list $x $y] $center]
      if {$length > $tap_reach || $tap_net eq $net || ![dict exists $::clock_arrivals $tap_net]
          || [llength [net_loads $tap_net]] >= 8} {
        continue
      }
      set lateness [expr {[dict get $::clock_arrivals $tap_net] + $length * $wire_delay - $wanted}]
      if {$lateness <= $tolerance && ($best eq "" || abs($lateness) < abs($best_lateness))} {
        set best $tap_net
        set best_lateness $lateness
      }
    }
  }
  if {$best ne ""} {
    $input disconnect
    $input connect $best
    return 0
  }

  lassign [driver_location $net] from_x from_y
  lassign $center x y
  set repeaters [expr {int(ceil([distance $center [list $from_x $from_y]] / $spacing)) - 1}]
  set load [sta_pin $input]
  for {set step $repeaters} {$step > 0} {incr step -1} {
    set fraction [expr {double($step) / ($repeaters + 1)}]
    set location [list [expr {$from_x + ($x - $from_x) * $fraction}] [expr {$from_y + ($y - $from_y) * $fraction}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $load] -location $location \
      -buffer_name clock_repeater -net_name clock_repeated
    set load [chain_head $load]
  }
  return $repeaters
}

set reach 150.0
set group_size 100.0
set fanout_limit 8
set far_groups 0
set split_nets 0
set repeaters 0
set moved 0
foreach net $nets {
  set from [driver_location $net]

  # far sinks, grouped along the strip
  set groups {}
  set group {}
  foreach load [net_loads $net] {
    lassign $load x y iterm
    if {[tree_cell [$iterm getInst]] || [distance [list $x $y] $from] <= $reach} {
      continue
    }
    if {[llength $group] == $fanout_limit || ([llength $group] && $x - [lindex $group 0 0] > $group_size)} {
      lappend groups $group
      set group {}
    }
    lappend group $load
  }
  if {[llength $group]} {
    lappend groups $group
  }
  foreach group $groups {
    set added [drive_group $net $group]
    incr repeaters $added
    incr far_groups
    if {$added == 0} {
      incr moved
    }
  }

  # fanout
  set loads [net_loads $net]
  if {[llength $loads] > $fanout_limit} {
    set count [expr {int(ceil([llength $loads] / double($fanout_limit)))}]
    set size [expr {int(ceil([llength $loads] / double($count)))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set pins [lmap load $group {sta_pin [lindex $load 2]}]
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [centroid $group] \
        -buffer_name clock_split -net_name clock_split_net
    }
    incr split_nets
  }
}

# Where every far sink of a net moved to a tap, the tree builder's repair
# buffers on the way (wire11256 behind clknet_5_8_1_clk_regs) drove nothing
# and still hung on 0.7 to 1.2 mm of wire. Buffers that drive nothing are taken
# out, up the tree, while their own loads are gone too.
set dead 0
set destroyed [dict create]
set checked $nets
while {[llength $checked]} {
  set next_round {}
  foreach net $checked {
    if {[dict exists $destroyed $net]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getBTerms]] || [llength [net_loads $net]]} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      continue
    }
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    dict set destroyed $net 1
    incr dead
    if {$above ne "NULL"} {
      lappend next_round $above
    }
  }
  set checked [lsort -unique $next_round]
}
estimate_parasitics -placement
puts "Clock nets: [llength $nets] walked, $far_groups far sink groups, $moved of them moved to a near tap, $repeaters repeaters, $split_nets nets split, $dead idle buffers removed"

# ARRIVAL TARGETS
# Every group of sinks is brought to one arrival at both corners. A group is
# judged by the worse of its two errors, so each delay cell stays only if it
# brings that closer to the target. Cells and wires scale differently between
# the corners, and the axi_clk registers, balanced at the slow corner alone,
# were left 0.1 ns early at the fast corner.
set ::corners {slow fast}
set ::steps {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4
  sg13g2_buf_8 sg13g2_buf_16}

# The pins' mean arrival less its target, at the corner where it is furthest off
proc arrival_error {pins targets} {
  sta::worst_slack_cmd max
  set worst 0.0
  dict for {corner target} $targets {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [pin_arrival $pin $corner]}]
    }
    set error [expr {$total / [llength $pins] - $target}]
    if {abs($error) > abs($worst)} {
      set worst $error
    }
  }
  return $worst
}

# Delay cells go in ahead of the loads, one after the other, the largest first,
# while each brings the pins' worst error closer to the targets without passing
# them by more than the overshoot.
proc balance {label loads pins targets location {steps ""}} {
  set tolerance 0.03
  set overshoot 0.05
  if {$steps eq ""} {
    set steps $::steps
  }
  set error [arrival_error $pins $targets]
  set before $error
  set inserted 0
  foreach cell $steps {
    while {$error < -$tolerance && $inserted < 12} {
      set first [lindex $loads 0]
      insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
        -buffer_name clock_delay -net_name clock_delayed
      set added [chain_head $first]
      set next [arrival_error $pins $targets]
      if {abs($next) >= abs($error) || $next > $overshoot} {
        remove_buffers [list [get_full_name [get_cells -of_objects $added]]]
        break
      }
      set loads [list $added]
      set error $next
      incr inserted
    }
  }
  puts [format "%s: %+.3f ns from its target before, %+.3f ns after %d delay cells" $label $before $error $inserted]
}

proc clock_targets {clock} {
  set targets [dict create]
  foreach corner $::corners {
    dict set targets $corner [mean_clock_arrival $clock $corner]
  }
  return $targets
}

proc load_pins {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [sta_pin $iterm]
    }
  }
  return $loads
}

proc location_near {iterm offset} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + $offset}]]
}

# GATED BRANCHES
# The tree builder balances the branches behind clock gates only coarsely. The
# combiner's capture registers were clocked 0.1 ns before the pair registers
# that they feed, and the correction unit's first multiply stage 0.5 ns before
# the combiner registers. Delay cells go in right after each clock gate whose
# registers arrive before the top registers' mean.
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      return $inst
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

lassign [::clock_arrival::measure clk] clock_name register_pins means
set branches [dict create]
dict for {pin corners_found} $register_pins {
  set gate [clock_gate_of [sta::sta_to_db_pin $pin]]
  if {$gate ne ""} {
    dict lappend branches [$gate getName] $pin
  }
}
set targets [clock_targets clk]
dict for {gate_name pins} $branches {
  set gate [$block findInst $gate_name]
  set output [$gate findITerm GCLK]
  balance $gate_name [load_pins [$output getNet]] $pins $targets [location_near $output 4.0]
}

# AXI CLOCK
# axi_clk is clk divided by two outside the block and phase-aligned at its pin,
# and its registers exchange data with clk registers. The tree builder balances
# each clock alone, so delay cells go in at the root of the axi_clk tree.
# The delay cells stood at the pin in release run 2, and the last of them, a
# sg13g2_dlygate4sd3_1, drove the 1.1 mm to the tree's root buffer: 343 fF,
# 2.17 ns of slew and 2.03 ns of delay at the slow corner on sign-off's
# extraction, in the capture clock of the top's worst setup path
# (newberg_mgi.routed at 531c9ac). A sg13g2_buf_16 beside the pin now drives
# that wire, and the delay cells go in beside the root buffer.
set port [$block findBTerm axi_clk]
lassign [$port getFirstPinLocation] found pin_x pin_y
set root_loads [load_pins [$port getNet]]
insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $root_loads \
  -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
  -buffer_name axi_clk_port -net_name axi_clk_port_net
set location [location_near [sta::sta_to_db_pin [lindex $root_loads 0]] 4.0]
lassign [::clock_arrival::measure axi_clk] axi_name axi_pins axi_means
balance axi_clk $root_loads [dict keys $axi_pins] [clock_targets clk] $location

# LEAF NETS
# Within a group, leaf nets that reach across the strip left registers up to
# 0.2 ns before the rest, and far sinks moved to an early tap up to 0.5 ns. Each leaf net of
# clk and axi_clk registers gets delay cells ahead of its driver in the same
# way, against the clk registers' mean. Their errors are small, so only
# buffers serve as steps.
set targets [clock_targets clk]
set leaves [dict create]
foreach clock {clk axi_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  foreach pin [dict keys $pins] {
    dict lappend leaves [[sta::sta_to_db_pin $pin] getNet] $pin
  }
}
set delayed 0
dict for {net pins} $leaves {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![tree_cell [$driver getInst]]
      || [string match *lgcp* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {[arrival_error $pins $targets] < -0.04} {
    balance [$net getName] [list [sta_pin [[$driver getInst] findITerm A]]] $pins $targets [location $driver] \
      {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    incr delayed
  }
}
puts "Leaf nets: [dict size $leaves], $delayed of them delayed"

# PARTITION CLOCK PINS
# A partition's registers sit one clock tree deeper than its clk pin. That
# depth is the mean register arrival of the partition alone, timed from its
# netlist and extraction at each corner. The midpoint of the earliest and
# latest clock tree paths in its timing views is 0.13 ns later at the slow
# corner, because most of its registers sit near the earliest, and it left the
# partitions early. A buffer drives each pin, and delay cells go in ahead of it
# until the partition's registers meet the top registers' mean. The pin carries
# the partition's clock wire up to its tree root, and behind an 8x buffer its
# slew was over 0.16 ns at the slow corner, so the driver is a 16x buffer.
source $::env(PROJECT_ROOT)/flow/newberg_mgi/cts_partition_depth.tcl
set depths [partition_depths $::env(PARTITION_VIEWS) $::corners 4_1]

set top [clock_targets clk]
set targets [dict create]
foreach corner $::corners {
  dict set targets $corner [expr {[dict get $top $corner] - [dict get $depths $corner]}]
}
puts "Partition clock pins target [dict map {corner time} $targets {format %.3f $time}] ns (insertion $depths)"
foreach inst [get_cells -filter "ref_name == mgi_channel" *] {
  set name [get_full_name $inst]
  set pin [get_pins $name/clk]
  set location [location_near [$block findITerm $name/clk] 5.0]
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [list $pin] -location $location \
    -buffer_name ${name}_clk_driver -net_name ${name}_clk_driven
  balance "$name clk" [list [chain_head $pin]] [list $pin] $targets $location
}

source $::env(PROJECT_ROOT)/flow/common/cts_repair.tcl

# REBUFFER CHAINS
# The repair left 25 chains of 3 to 33 rebuffer cells in the correction unit,
# and taking them out raised the worst setup slack from -1.58 to -0.39 ns. Some
# chains were the repeaters of a long net, such as the 2.5 mm enable of scenario
# bank 0's capture gate, which the tree builder had moved to its registers. Slew
# and capacitance are therefore repaired first, and setup once more without new
# buffers and without taking out the repeaters just inserted.
source $::env(PROJECT_ROOT)/flow/common/rebuffer_chains.tcl
if {[remove_rebuffer_chains $::env(REBUFFER_CHAIN_LIMIT)] > 0} {
  estimate_parasitics -placement
  repair_design_helper
  estimate_parasitics -placement
  repair_timing_helper -skip_buffering -skip_buffer_removal {*}$::env(CTS_REPAIR_TIMING_ARGS)
  detailed_placement
  global_connect
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
}
