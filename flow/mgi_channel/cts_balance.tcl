# LEAF BALANCE
# The tree builder balances the gated branches against the free tree in whole
# buffer stages, and a big gated net ends on leaves one level apart, so sinks
# arrived over 0.39 ns at the slow corner. Delay cells go in ahead of each leaf
# buffer whose sinks arrive early, and the builder's own delay buffers come out
# of branches that arrive late, until every leaf meets the sinks' mean arrival.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set tolerance 0.04
set late_tolerance 0.08
set steps {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_8}
set inserted 0
set removed 0

source $::env(PROJECT_ROOT)/flow/common/clock_leaves.tcl

# FAR SINKS
# The tree builder hangs small groups of sinks on a branch buffer wherever the
# branch ends. In the clean-checkout build at 531c9ac such buffers stood 240 to
# 460 um from their sinks, clkbuf_3_5__f_u_regs/g_shadow[4].shadow_clk drove
# four shadow registers 430 um away, and sign-off read up to 215 ps of slew at
# those clock pins at the typical corner against 150 (signoff_mgi_channel_13r,
# 20 pins, all behind such leaves). The sinks of each leaf that lie within
# 150 um of each other form a group, and a group whose centre lies more than
# 100 um from the leaf's driver gets a leaf buffer of its own at that centre.
# The balance below then sets the new leaves' delay with all the others.
set far_reach [ord::microns_to_dbu 100]
set group_reach [ord::microns_to_dbu 150]
set far_groups 0
dict for {leaf pins} [leaf_sinks] {
  set inst [$block findInst $leaf]
  if {$inst eq "NULL"} {
    continue
  }
  set driver [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput]
  lassign [$driver getAvgXY] found driver_x driver_y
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
    set sinks [lrange $group 1 end]
    set center_x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / [llength $sinks]}]
    set center_y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
    set distance [expr {abs($center_x - $driver_x) + abs($center_y - $driver_y)}]
    if {$distance <= $far_reach} {
      continue
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap sink $sinks {lindex $sink 2}] \
      -location [list [ord::dbu_to_microns $center_x] [ord::dbu_to_microns $center_y]] \
      -buffer_name clock_near -net_name clock_near_net
    puts [format "Leaf %s: %d sinks %.0f um away get a buffer of their own" $leaf [llength $sinks] \
      [ord::dbu_to_microns $distance]]
    incr far_groups
  }
}
estimate_parasitics -placement
puts "Buffered $far_groups sink groups far from their leaf"

# SPLIT BRANCHES
set leaves [leaf_sinks]
set split 0
dict for {leaf pins} $leaves {
  set inst [$block findInst $leaf]
  if {$inst eq "NULL" || ![is_buffer $inst] || ![drives_buffers $inst]} {
    continue
  }
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_leaf -net_name clock_leaf_net
  incr split
}
estimate_parasitics -placement
puts "Split $split branch buffers that drove sinks"

set leaves [leaf_sinks]
set means [measure_leaves $leaves]
set all {}
dict for {leaf pins} $leaves {
  lappend all {*}[lmap pin $pins {sink_arrival $pin}]
}
# The target is the plan's insertion after the clock pin, unless the latest
# leaf lies more than 0.2 ns beyond it. No leaf can be made earlier here, and
# 0.1 ns of the skew budget is kept for the spread inside leaves.
set pin_arrival [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {sink_arrival $pin}]]
set latest [tcl::mathfunc::max {*}[dict values $means]]
set target [expr {max($pin_arrival + 1.4, $latest - 0.2)}]
puts [format "Clock sinks %d on %d leaves from %.3f to %.3f ns, pin %.3f ns, target %.3f ns" [llength $all] \
  [dict size $leaves] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $pin_arrival $target]

# LATE BRANCHES
# A delay buffer of the tree builder, about 0.1 ns, is taken out where the
# leaves below it arrive later than the target by more than the tolerance on
# average. Leaves that then come early are delayed below.
set buffer_delay 0.1
set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]] && [is_buffer $inst]} {
    lappend delay_buffers [$inst getName]
  }
}
foreach name $delay_buffers {
  set inst [$block findInst $name]
  set below [sinks_below $inst $leaves]
  if {![llength $below]} {
    continue
  }
  set leaf_means [lmap leaf $below {dict get $means $leaf}]
  if {[mean $leaf_means] < $target + $late_tolerance} {
    continue
  }
  set found [get_cells -quiet $name]
  if {[llength $found] != 1} {
    utl::error FLW 932 "Delay buffer $name not found"
  }
  remove_buffers [list [get_full_name $found]]
  foreach leaf $below {
    dict set means $leaf [expr {[dict get $means $leaf] - $buffer_delay}]
  }
  incr removed
}
estimate_parasitics -placement
set leaves [leaf_sinks]
set means [measure_leaves $leaves]
set latest [tcl::mathfunc::max {*}[dict values $means]]
set target [expr {max($pin_arrival + 1.4, $latest - 0.2)}]
puts [format "Removed %d delay buffers of the tree builder, target %.3f ns" $removed $target]

# EARLY LEAVES
# Each step's delay is measured on the first leaf that takes it, and later
# leaves choose their cells from those figures. A second round mends what the
# estimate missed.
set delays [dict create]
foreach round {1 2} {
  dict for {leaf pins} $leaves {
    set gap [expr {$target - [dict get $means $leaf]}]
    if {$gap <= $tolerance} {
      continue
    }
    set inst [$block findInst $leaf]
    if {$inst eq "NULL" || ![is_buffer $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set load [get_pins $leaf/A]
    foreach cell $steps {
      set count 0
      while {$count < 3} {
        if {[dict exists $delays $cell] && [dict get $delays $cell] > $gap + $tolerance} {
          break
        }
        insert_buffer -buffer_cell $cell -load_pins [list $load] -location $location \
          -buffer_name clock_balance -net_name clock_balanced
        incr inserted
        set head [head_of $load]
        if {![dict exists $delays $cell]} {
          estimate_parasitics -placement
          sta::worst_slack_cmd max
          set now [mean [lmap pin $pins {sink_arrival $pin}]]
          set delay [expr {$now - ($target - $gap)}]
          dict set delays $cell $delay
          puts [format "%s adds %.3f ns ahead of a leaf" $cell $delay]
          if {$delay > $gap + $tolerance} {
            set added [get_cells -quiet [$head getName]]
            if {[llength $added] != 1} {
              utl::error FLW 933 "Delay cell [$head getName] not found"
            }
            remove_buffers [list [get_full_name $added]]
            incr inserted -1
            break
          }
        }
        set gap [expr {$gap - [dict get $delays $cell]}]
        set load [get_pins [$head getName]/A]
        incr count
        if {$gap <= $tolerance} {
          break
        }
      }
      if {$gap <= $tolerance} {
        break
      }
    }
  }
  estimate_parasitics -placement
  set means [measure_leaves $leaves]
}

# WEAKER LEAVES
# What is left below one delay step is taken up by a weaker leaf buffer, read
# back at once, as long as the slew at its sinks stays within the limit.
set slew_limit 0.18
set resized 0
dict for {leaf pins} $leaves {
  if {$target - [dict get $means $leaf] <= $tolerance} {
    continue
  }
  set inst [$block findInst $leaf]
  if {$inst eq "NULL" || ![is_buffer $inst]} {
    continue
  }
  foreach cell {sg13g2_buf_8 sg13g2_buf_4} {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_buf_(\d+)$} $master -> size] || $size <= [string range $cell 11 end]} {
      continue
    }
    replace_cell [get_cells [$inst getName]] $cell
    sta::worst_slack_cmd max
    set now [mean [lmap pin $pins {sink_arrival $pin}]]
    set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max_rise}]]
    if {$now > $target + $tolerance || $slew > $slew_limit} {
      replace_cell [get_cells [$inst getName]] $master
      break
    }
    dict set means $leaf $now
    incr resized
    if {$target - $now <= $tolerance} {
      break
    }
  }
}

set means [measure_leaves $leaves]
set all {}
dict for {leaf pins} $leaves {
  lappend all {*}[lmap pin $pins {sink_arrival $pin}]
}
puts [format "Clock sinks from %.3f to %.3f ns, mean %.3f, after %d delay cells and %d weaker leaves" \
  [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [mean $all] $inserted $resized]

source $::env(PROJECT_ROOT)/flow/common/cts_repair.tcl
