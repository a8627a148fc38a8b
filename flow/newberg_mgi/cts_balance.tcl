# AXI CLOCK
# axi_clk is clk divided by two outside the block and phase-aligned at its pin,
# and its registers exchange data with clk registers. The tree builder balances
# each clock alone, so delay cells go in at the root of the axi_clk tree until
# the mean arrival of its registers meets that of the top's clk registers.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set port [[ord::get_db_block] findBTerm axi_clk]
set root [[$port getNet] getName]
lassign [$port getFirstPinLocation] found pin_x pin_y
set location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]]
set steps {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4}
set tolerance 0.1
set inserted 0

set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
puts "axi_clk trails clk by [format %.3f $gap] ns before balancing"
foreach cell $steps {
  while {$gap > $tolerance && $inserted < 16} {
    set name axi_clk_balance_$inserted
    insert_buffer -buffer_cell $cell -net $root -location $location -buffer_name $name \
      -net_name axi_clk_balanced_$inserted
    estimate_parasitics -placement
    set next [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
    if {$next >= $gap} {
      utl::error FLW 921 "A delay cell at the axi_clk root moved its registers no later"
    }
    if {$next < -$tolerance} {
      # remove_buffers with no match strips every buffer, the tree too, so the
      # cell is looked up first.
      set added [get_cells -quiet ${name}*]
      if {[llength $added] != 1} {
        utl::error FLW 922 "Delay cell $name not found after insertion"
      }
      remove_buffers [list [get_full_name $added]]
      estimate_parasitics -placement
      break
    }
    set gap $next
    incr inserted
  }
}
puts "axi_clk trails clk by [format %.3f $gap] ns after $inserted delay cells"

# PARTITION CLOCK PINS
# A partition's registers sit one clock tree deeper than its clk pin. Its slow
# view gives that depth as its earliest and latest clock tree paths, and their
# mean is taken as the partition's insertion. Delay cells go in ahead of each
# partition's pin, behind a buffer that drives the pin, until its registers meet
# the top registers' mean arrival. The pin carries the partition's clock wire
# up to its tree root, and behind an 8x buffer its slew was over 0.16 ns at the
# slow corner, so the driver is a 16x buffer.
set file [open $::env(PARTITION_VIEWS)/mgi_channel_slow.lib]
set view [read $file]
close $file
set depths {}
foreach kind {min_clock_tree_path max_clock_tree_path} {
  if {![regexp "pin\\(\"clk\"\\).*?timing_type : $kind;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" \
    $view -> depth]} {
    utl::error FLW 923 "The partition's slow view has no $kind on clk"
  }
  lappend depths $depth
}
set insertion [expr {([lindex $depths 0] + [lindex $depths 1]) / 2.0}]

proc partition_pin_arrival {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk slow]} {
    utl::error FLW 924 "No slow clk arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [dict get $times clk slow]]
}

# insert_buffer may add a number to the name given, so each new cell is found
# as the driver of the load that it went in front of.
proc chain_head {load} {
  set iterm [[ord::get_db_block] findITerm [get_full_name $load]]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 926 "No driver on [[$iterm getNet] getName]"
  }
  return [get_pins [[$driver getInst] getName]/A]
}

set target [expr {[mean_clock_arrival clk slow] - $insertion}]
set pin_tolerance 0.04
puts [format "Partition clock pins target %.3f ns (top registers less %.3f ns of insertion)" $target $insertion]
foreach inst [get_cells -filter "ref_name == mgi_channel" *] {
  set name [get_full_name $inst]
  set pin [get_pins $name/clk]
  set gap [expr {$target - [partition_pin_arrival $pin]}]
  if {$gap <= $pin_tolerance} {
    puts [format "%s clk needs no delay (%.3f ns early)" $name $gap]
    continue
  }
  set odb_pin [[ord::get_db_block] findITerm $name/clk]
  lassign [$odb_pin getAvgXY] found pin_x pin_y
  set location [list [ord::dbu_to_microns $pin_x] [expr {[ord::dbu_to_microns $pin_y] + 5.0}]]
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [list $pin] -location $location \
    -buffer_name ${name}_clk_driver -net_name ${name}_clk_driven
  set load [chain_head $pin]
  estimate_parasitics -placement
  set gap [expr {$target - [partition_pin_arrival $pin]}]
  set inserted 0
  foreach cell $steps {
    while {$gap > $pin_tolerance && $inserted < 12} {
      insert_buffer -buffer_cell $cell -load_pins [list $load] -location $location \
        -buffer_name ${name}_clk_delay_$inserted -net_name ${name}_clk_delayed_$inserted
      set added [chain_head $load]
      estimate_parasitics -placement
      set next [expr {$target - [partition_pin_arrival $pin]}]
      if {$next >= $gap} {
        utl::error FLW 925 "A delay cell ahead of $name/clk moved its arrival no later"
      }
      if {$next < -$pin_tolerance} {
        remove_buffers [list [get_full_name [get_cells -of_objects $added]]]
        estimate_parasitics -placement
        break
      }
      set load $added
      set gap $next
      incr inserted
    }
  }
  puts [format "%s clk %.3f ns from its target after a driver and %d delay cells" $name [expr {-$gap}] $inserted]
}

# GATED BRANCHES
# The tree builder balances the branches behind clock gates only coarsely, and
# the correction unit's first multiply stage was clocked 0.5 ns before the
# combiner registers that feed it. Delay cells go in right after each clock gate
# whose registers arrive more than the tolerance before the top registers' mean,
# until they meet it.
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

proc mean_pin_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [partition_pin_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

lassign [::clock_arrival::measure clk] clock_name register_pins means
set branches [dict create]
dict for {pin corners} $register_pins {
  set gate [clock_gate_of [sta::sta_to_db_pin $pin]]
  if {$gate ne ""} {
    dict lappend branches [$gate getName] $pin
  }
}
set target [mean_clock_arrival clk slow]
set branch_tolerance 0.1
dict for {gate_name pins} $branches {
  if {[llength $pins] < 8} {
    continue
  }
  set gate [[ord::get_db_block] findInst $gate_name]
  set gated_net [[$gate findITerm GCLK] getNet]
  set gap [expr {$target - [mean_pin_arrival $pins]}]
  if {$gap <= $branch_tolerance} {
    continue
  }
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  lassign [[$gate findITerm GCLK] getAvgXY] found gate_x gate_y
  set location [list [ord::dbu_to_microns $gate_x] [expr {[ord::dbu_to_microns $gate_y] + 4.0}]]
  set inserted 0
  set before $gap
  foreach cell $steps {
    while {$gap > $branch_tolerance && $inserted < 12} {
      insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
        -buffer_name branch_delay -net_name branch_delayed
      set added [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction==output"]] -filter "direction==input"]
      estimate_parasitics -placement
      set next [expr {$target - [mean_pin_arrival $pins]}]
      if {$next >= $gap} {
        utl::error FLW 927 "A delay cell behind $gate_name moved its registers no later"
      }
      if {$next < -$branch_tolerance} {
        remove_buffers [list [get_full_name [get_cells -of_objects $added]]]
        estimate_parasitics -placement
        break
      }
      set loads [list $added]
      set gap $next
      incr inserted
    }
  }
  puts [format "%s: %d registers %.3f ns before the mean, %.3f ns after %d delay cells" \
    $gate_name [llength $pins] $before $gap $inserted]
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
