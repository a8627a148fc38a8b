# ROUTED LEAF BALANCE
# The ECO balances the leaves before its full route, with every net it changed
# timed on placement estimates. In release run 6 that balance read 0.367 ns of
# skew at the slow corner, and sign-off's extraction of the result read 0.624 ns:
# two delay cells ahead of each table SRAM's clock came out 0.2 to 0.4 ns slower
# than estimated, and ten phase ramp registers stayed 0.08 ns ahead of the rest.
# Here the leaves are measured on the routed extraction, and a leaf whose mean
# lies outside a window around the median of every sink is moved into it. A late
# leaf gets faster cells of its own and in the single-load chain ahead of it, an early leaf a
# delay cell ahead of its input or a weaker cell of its own. Cells are only
# resized or added, so every routed net keeps its pins except the new ones.
source $::env(PROJECT_ROOT)/flow/common/clock_leaves.tcl

set leaf_window 0.15
set leaf_tolerance 0.04
set faster {
  sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1
  sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
  sg13g2_dlygate4sd1_1 sg13g2_buf_2
  sg13g2_buf_2 sg13g2_buf_4
  sg13g2_buf_4 sg13g2_buf_8
}
set early_steps {sg13g2_dlygate4sd1_1 sg13g2_buf_2}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc leaf_arrival {pins} {
  sta::worst_slack_cmd max
  return [mean [lmap pin $pins {sink_arrival $pin}]]
}

# The cells that feed a leaf alone, nearest first
proc feed_chain {inst} {
  set chain {}
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set feeder [$driver getInst]
    if {$loads != 1 || ![is_buffer $feeder]} {
      break
    }
    lappend chain $feeder
    set inst $feeder
  }
  return $chain
}

set block [ord::get_db_block]
set leaves [leaf_sinks]
report_leaves "before the routed leaf balance" $leaves
set means [measure_leaves $leaves]
set target [median [sink_times $leaves slow]]
puts [format "ECO hold: leaf window %.3f +/- %.3f ns at the slow corner" $target $leaf_window]

# LATE LEAVES
set sped 0
dict for {leaf pins} $leaves {
  if {[dict get $means $leaf] <= $target + $leaf_window} {
    continue
  }
  set inst [$block findInst $leaf]
  if {$inst eq "NULL"} {
    continue
  }
  set before [dict get $means $leaf]
  foreach feeder [concat [list $inst] [feed_chain $inst]] {
    while {[dict get $means $leaf] > $target + $leaf_window - $leaf_tolerance} {
      set master [[$feeder getMaster] getName]
      if {![dict exists $faster $master]} {
        break
      }
      set cell [get_cells [$feeder getName]]
      replace_cell $cell [dict get $faster $master]
      set now [leaf_arrival $pins]
      if {$now < $target - $leaf_window + $leaf_tolerance} {
        replace_cell $cell $master
        break
      }
      dict set means $leaf $now
      incr sped
    }
  }
  puts [format "ECO hold: leaf %s from %.3f to %.3f ns" $leaf $before [dict get $means $leaf]]
}
puts "ECO hold: $sped faster cells ahead of late leaves"

# EARLY LEAVES
# A delay cell goes in ahead of the leaf's input, each read back at once, and
# one that overshoots the window comes out again. What is left takes a weaker
# leaf buffer, as long as the slew at its sinks stays within the limit.
set slew_limit 0.18
set delay_cells 0
set weaker 0
dict for {leaf pins} $leaves {
  if {[dict get $means $leaf] >= $target - $leaf_window} {
    continue
  }
  set inst [$block findInst $leaf]
  if {$inst eq "NULL" || ![is_buffer $inst]} {
    continue
  }
  set before [dict get $means $leaf]
  lassign [$inst getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  foreach cell $early_steps {
    set count 0
    while {$count < 2 && [dict get $means $leaf] < $target - $leaf_window + $leaf_tolerance} {
      incr count
      set load [get_pins $leaf/A]
      insert_buffer -buffer_cell $cell -load_pins [list $load] -location $location \
        -buffer_name clock_balance -net_name clock_balanced
      set head [head_of $load]
      set now [leaf_arrival $pins]
      if {$now > $target + $leaf_window - $leaf_tolerance} {
        remove_buffer [$head getName]
        break
      }
      dict set means $leaf $now
      incr delay_cells
    }
  }
  foreach cell {sg13g2_buf_8 sg13g2_buf_4} {
    if {[dict get $means $leaf] >= $target - $leaf_window + $leaf_tolerance} {
      break
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_buf_(\d+)$} $master -> size] || $size <= [string range $cell 11 end]} {
      continue
    }
    replace_cell [get_cells $leaf] $cell
    set now [leaf_arrival $pins]
    set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max_rise}]]
    if {$now > $target + $leaf_window - $leaf_tolerance || $slew > $slew_limit} {
      replace_cell [get_cells $leaf] $master
      break
    }
    dict set means $leaf $now
    incr weaker
  }
  puts [format "ECO hold: leaf %s from %.3f to %.3f ns" $leaf $before [dict get $means $leaf]]
}
puts "ECO hold: $delay_cells delay cells and $weaker weaker cells at early leaves"
report_leaves "after the routed leaf balance" $leaves
