# CLOCK LEAVES
# The tree hook balanced the leaves on placement estimates. On the routed
# extraction the big gated groups came 0.17 to 0.19 ns earlier, because their
# trunk runs on Metal3 to Metal5 at well under the estimate's resistance, while
# the registers behind the sg13g2_slgcp_1 gates of u_regs and the padded
# ungated branch came up to 0.33 ns later. Their short leaf wires, and the
# gates' wires to their subtrees, route two to three times their Steiner
# length. The leaves are balanced again here on the extraction,
# to the mean arrival of every sink at the slow corner. Nets changed here are
# timed on placement estimates until the ECO routes them.
source $::env(PROJECT_ROOT)/flow/common/clock_leaves.tcl

set block [ord::get_db_block]
set leaf_tolerance 0.04
set leaf_late_tolerance 0.08
set leaf_steps {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set leaf_fanout_limit 8

proc leaf_mean {means leaves} {
  return [mean [lmap leaf $leaves {dict get $means $leaf}]]
}

est::set_parasitics_src placement
set leaves [leaf_sinks]
report_leaves "before the leaf balance" $leaves
set means [measure_leaves $leaves]
set target [mean [sink_times $leaves slow]]
puts [format "ECO leaf target %.3f ns at the slow corner" $target]

# GATE OUTPUTS
# The clock gates come in one size only. Where a late group's gate drives a
# long wire into its subtree's root buffer, a buffer goes in beside the gate's
# output and takes that net over. Gates that drive registers directly are left,
# as no buffer may go on a register's clock pin here. On the rebuilt layout
# every gate drove its root buffer within 35 um, where the buffer only added
# its own delay, so a gate's farthest load must lie 100 um away or more.
set gate_reach [ord::microns_to_dbu 100]
set gate_buffers 0
foreach gate [get_cells -filter "ref_name =~ sg13g2_*lgcp_*" *] {
  set inst [sta::sta_to_db_inst $gate]
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$output getAvgXY] found x y
  set sinks 0
  set reach 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    if {![is_buffer [$load getInst]]} {
      incr sinks
    }
    lassign [$load getAvgXY] found load_x load_y
    set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
  }
  if {$sinks || $reach < $gate_reach} {
    continue
  }
  set below [sinks_below $inst $leaves]
  if {![llength $below] || [leaf_mean $means $below] < $target + $leaf_late_tolerance} {
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_gate_buffer -net_name clock_gate_net
  puts [format "ECO buffered the output of %s (%d leaves, %.3f ns late)" [$inst getName] [llength $below] \
    [expr {[leaf_mean $means $below] - $target}]]
  incr gate_buffers
}
set means [measure_leaves $leaves]
puts "ECO buffered $gate_buffers clock gate outputs"
report_leaves "after the gate buffers" $leaves

# LATE BRANCHES
# A delay buffer of the tree builder comes out where the leaves below it are
# late on average, unless its driver would then drive more than the fanout
# limit. Each removal is read back at once. Buffers on the clock port's net
# stay, because that net would then be timed on its placement estimate, which
# put every sink 0.11 ns later. Inside the incremental global route a removal
# stopped with GRT-0703, so that route is closed around the removals, and one
# load of each rejoined net is connected again afterwards, so that the
# reopened route takes the net as changed.
global_route -end_incremental -allow_congestion
set rejoined {}
set removed_delays 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *delaybuf_* $name] || ![is_buffer $inst]} {
    continue
  }
  set below [sinks_below $inst $leaves]
  if {![llength $below] || [leaf_mean $means $below] < $target + $leaf_late_tolerance} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  if {[llength [$input_net getBTerms]] || [llength [$input_net getITerms]] - 2 + [llength [$output_net getITerms]] - 1 > $leaf_fanout_limit} {
    continue
  }
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend rejoined [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  puts [format "ECO removed %s above %d leaves, %.3f ns late" $name [llength $below] \
    [expr {[leaf_mean $means $below] - $target}]]
  remove_buffer [$inst getName]
  set means [measure_leaves $leaves]
  incr removed_delays
}
global_route -start_incremental -allow_congestion
set touched_nets [dict create]
foreach load $rejoined {
  lassign $load inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    continue
  }
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {[dict exists $touched_nets [$net getName]]} {
    continue
  }
  $iterm disconnect
  $iterm connect $net
  dict set touched_nets [$net getName] 1
}
puts "ECO removed $removed_delays delay buffers of the tree builder, [dict size $touched_nets] nets rejoined"
report_leaves "after the removals" $leaves

# EARLY LEAVES
# Delay cells go in ahead of the input of a leaf buffer whose sinks come early,
# the slowest cell first, each read back at once, and a cell that overshoots
# the target by more than the tolerance comes out again.
set delay_cells 0
dict for {leaf pins} $leaves {
  set inst [$block findInst $leaf]
  if {$inst eq "NULL" || ![is_buffer $inst]} {
    continue
  }
  lassign [$inst getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  foreach cell $leaf_steps {
    set count 0
    while {$count < 3 && $target - [dict get $means $leaf] > $leaf_tolerance} {
      incr count
      set load [get_pins $leaf/A]
      insert_buffer -buffer_cell $cell -load_pins [list $load] -location $location \
        -buffer_name clock_balance -net_name clock_balanced
      set head [head_of $load]
      sta::worst_slack_cmd max
      set now [mean [lmap pin $pins {sink_arrival $pin}]]
      if {$now > $target + $leaf_tolerance} {
        remove_buffer [$head getName]
        break
      }
      dict set means $leaf $now
      incr delay_cells
    }
  }
}
set means [measure_leaves $leaves]
puts "ECO inserted $delay_cells delay cells ahead of early leaves"
report_leaves "after the leaf balance" $leaves

# FULL ROUTE
# The incremental global route kept the old guide of a rejoined net, because
# none of its pins changed gcell: delaynet_32_clk, rejoined to the leaves of
# u_input_gate/delaybuf_29_clk 200 um away, was routed off its guide along
# Metal5 and left 17 to 34 shorts against the straps through three detailed
# routes (mgi_channel_eco_6). The partition is therefore routed again in full,
# as its ECO of mgi_channel_route_10 was, which ended clean.
set ::eco_full_route 1

# SRAM INPUTS AFTER THE REPAIR
# The hold repair's delay cells drive the delay SRAM's A_DIN pins from the
# driver end of their nets (C2); SRAM inputs driven by a delay cell or on a net
# over 150 um get a buffer beside the pin after the repair (flow/common/eco.tcl).
set ::eco_sram_pin_span 150
