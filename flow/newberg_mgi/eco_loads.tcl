# CLOCK ARRIVAL
# The tree hook balanced the top registers and the partitions' clock pins on
# placement estimates. On the routed extraction of newberg_mgi_route_11 the top
# registers came 0.24 to 0.85 ns after the partitions' registers at the slow
# corner, and spread over 0.62 ns, so flat skew read 1.07 ns. Every clk leaf of
# the top is balanced again here to the top's mean sink arrival, and each
# partition's clock pin is delayed until the partition's registers, one
# partition tree deeper, meet the same mean. Nets changed here are timed on
# placement estimates until the ECO routes them.
source $::env(PROJECT_ROOT)/flow/common/clock_leaves.tcl
source $::env(PROJECT_ROOT)/flow/newberg_mgi/cts_partition_depth.tcl

set block [ord::get_db_block]
set leaf_tolerance 0.04
set leaf_late_tolerance 0.08
set leaf_steps {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set leaf_fanout_limit 8

# Register and SRAM clock pins of clk, grouped by the cell that drives them.
# The TAP's and the AXI side's registers keep their own trees.
proc clk_leaves {} {
  lassign [::clock_arrival::measure clk] name registers means
  set pins [dict keys $registers]
  foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
    lappend pins {*}[get_pins -of_objects $cell -filter "direction == input && lib_pin_name =~ *_CLK"]
  }
  set leaves [dict create]
  foreach pin [lsort -unique $pins] {
    if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    dict lappend leaves [[[$net getFirstOutput] getInst] getName] $pin
  }
  return $leaves
}

proc clk_times {leaves corner} {
  set times {}
  dict for {leaf pins} $leaves {
    lappend times {*}[lmap pin $pins {sink_arrival $pin $corner}]
  }
  return $times
}

proc report_clk {when leaves} {
  sta::worst_slack_cmd max
  foreach corner {slow fast} {
    set times [clk_times $leaves $corner]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "ECO top clk sinks %s, %s: %d from %.3f to %.3f ns, mean %.3f, skew %.3f ns" $when $corner \
      [llength $times] $low $high [mean $times] [expr {$high - $low}]]
  }
}

proc leaf_mean {means leaves} {
  return [mean [lmap leaf $leaves {dict get $means $leaf}]]
}

est::set_parasitics_src placement
set leaves [clk_leaves]
report_clk "before the balance" $leaves
set means [measure_leaves $leaves]
set targets [dict create]
foreach corner {slow fast} {
  dict set targets $corner [mean [clk_times $leaves $corner]]
}
set target [dict get $targets slow]
puts [format "ECO top clk target %.3f ns slow, %.3f ns fast" $target [dict get $targets fast]]

# Late branches. A delay buffer of the tree builder or of the tree hook comes
# out where the leaves below it are late on average, unless its driver would
# then drive more than the fanout limit or the net is a port's. The incremental
# global route is closed around the removals, as in the partition's ECO, and
# one load of each rejoined net is connected again afterwards.
global_route -end_incremental -allow_congestion
set rejoined {}
set removed_delays 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {(![string match *delaybuf_* $name] && ![string match *clock_delay* $name]) || ![is_buffer $inst]} {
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
  remove_buffer $name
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
  if {$net eq "NULL" || [dict exists $touched_nets [$net getName]]} {
    continue
  }
  $iterm disconnect
  $iterm connect $net
  dict set touched_nets [$net getName] 1
}
puts "ECO removed $removed_delays delay buffers above late top leaves, [dict size $touched_nets] nets rejoined"
report_clk "after the removals" $leaves

# Early leaves. Delay cells go in ahead of the input of a leaf buffer whose
# sinks come early, the slowest cell first, and a cell that overshoots the
# target by more than the tolerance comes out again.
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
puts "ECO inserted $delay_cells delay cells ahead of early top leaves"
report_clk "after the leaf balance" $leaves

# Partition clock pins. Each pin's driver gets delay cells ahead of its input,
# each time the one that brings the pin nearest to the top's mean less the
# partition's insertion, judged at the corner where it is furthest off. The
# partition's insertion grows less from the fast to the slow corner than the
# top's, so the best cell may pass the target at one corner.
set depths [partition_depths $::env(PARTITION_VIEWS) {slow fast} 6_0_eco]
set pin_targets [dict map {corner time} $targets {expr {$time - [dict get $depths $corner]}}]
puts "ECO partition clock pins target [dict map {corner time} $pin_targets {format %.3f $time}] ns (insertion $depths)"

proc pin_error {pin targets} {
  sta::worst_slack_cmd max
  set worst 0.0
  dict for {corner target} $targets {
    set error [expr {[sink_arrival $pin $corner] - $target}]
    if {abs($error) > abs($worst)} {
      set worst $error
    }
  }
  return $worst
}

foreach partition [get_cells -filter "ref_name == mgi_channel" *] {
  set pin [get_pins [get_full_name $partition]/clk]
  set error [pin_error $pin $pin_targets]
  set before $error
  set inserted 0
  while {abs($error) > $leaf_tolerance && $inserted < 12} {
    set driver [head_of $pin]
    set load [get_pins [$driver getName]/A]
    lassign [$driver getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set best ""
    set best_error $error
    foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
      insert_buffer -buffer_cell $cell -load_pins [list $load] -location $location \
        -buffer_name clock_pin_delay -net_name clock_pin_delayed
      set added [head_of $load]
      set next [pin_error $pin $pin_targets]
      remove_buffer [$added getName]
      if {abs($next) < abs($best_error)} {
        set best $cell
        set best_error $next
      }
    }
    if {$best eq ""} {
      break
    }
    insert_buffer -buffer_cell $best -load_pins [list $load] -location $location \
      -buffer_name clock_pin_delay -net_name clock_pin_delayed
    set error [pin_error $pin $pin_targets]
    incr inserted
  }
  puts [format "ECO %s clk: %+.3f ns from its target before, %+.3f ns after %d delay cells" \
    [get_full_name $partition] $before $error $inserted]
}

# LONG NETS AND LOADS
# The tree builder moves each clock gate to its registers, and the nets into
# the correction unit's and the combiner's gate enables then run 0.7 and 0.9 mm
# from a single gate, with up to 4 ns of slew on the extraction. The placement
# estimate reads them well under their limits, so repair_design leaves them,
# and some register outputs and SRAM data outputs drive 10% over their load
# limits. Each driver over its limit on the extracted parasitics is sized up
# while a stronger cell of its kind exists, and otherwise gets a buffer beside
# its pin that takes over the whole net.
proc violating_drivers {} {
  set drivers [dict create]
  foreach check {-max_slew -max_capacitance} {
    sta::redirect_string_begin
    report_check_types $check -violators
    set report [sta::redirect_string_end]
    foreach line [split $report "\n"] {
      if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        continue
      }
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin] != 1} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] != 1 || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        continue
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] == 1} {
        dict set drivers [get_full_name $driver] $net
      }
    }
  }
  return $drivers
}

set sized 0
set buffered 0
set load_buffer 0
dict for {driver_name net} [violating_drivers] {
  set driver [get_pins $driver_name]
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {[regexp {^(sg13g2_\w+_)([0-9]+)$} $master -> stem drive]} {
    set stronger $stem[expr {$drive * 2}]
    if {[llength [get_lib_cells -quiet */$stronger]] > 0 && [replace_cell [get_full_name $cell] $stronger]} {
      puts "ECO sized [get_full_name $cell] up to $stronger for its load"
      incr sized
      continue
    }
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found pin_x pin_y
  set location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]]
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location $location \
    -buffer_name load_buffer -net_name load_buffered
  puts "ECO buffered [get_full_name $net] beside $driver_name"
  incr buffered
}
puts "ECO sized $sized drivers and buffered $buffered nets over their limits"

# SRAM OUTPUTS NEAR THEIR LIMIT
# The full route below routes every net again, and an SRAM output, which
# cannot be sized, may then pass its 64 fF load limit. Each one above three
# quarters of that on the extraction gets a buffer beside its pin.
set sram_load_limit 0.048
set sram_buffered 0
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
      error "ECO: no capacitance reported for net [get_full_name $net] at [get_full_name $pin]"
    }
    if {$high <= $sram_load_limit} {
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
      -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
      -buffer_name load_buffer -net_name load_buffered
    puts [format "ECO buffered %s beside %s, %.1f fF" [get_full_name $net] [get_full_name $pin] [expr {$high * 1000}]]
    incr sram_buffered
  }
}
puts "ECO buffered $sram_buffered SRAM outputs above [expr {$sram_load_limit * 1000}] fF"

# SRAM INPUTS ON LONG NETS
# Each bit of a scenario bank's write data goes to two pins of its 64-bit
# SRAM, about 430 um apart, from one cell. In newberg_mgi_eco_14 the
# sg13g2_buf_2 that drives A_DIN[22] and A_DIN[54] of u_scen_ram0 stood
# 625 um from A_DIN[22], which read 0.778 ns of slew at the slow corner
# against the pin's 0.595 ns after the full route. Those nets had been judged
# before that route, and an SRAM data pin allows 0.595 ns at the slow corner
# where a standard cell input allows 2.51 ns. A buffer beside the far pin
# alone was not enough: in newberg_mgi_eco_15 the near pin of such a net
# still read up to 0.77 ns, since the weak driver still drove the whole wire.
# Every SRAM signal input on a net whose pins span more than 250 um (half the
# perimeter of their box) therefore gets a buffer of its own beside the pin,
# so that the long wire ends at standard cell inputs.
source $::env(PROJECT_ROOT)/flow/common/sram_pins.tcl
puts "ECO buffered [sram_pin_buffers 250] SRAM input pins on long nets"

# FULL ROUTE
# At the top the incremental route of the ECO left 35 to 71 shorts at the
# pins of one partition after 20 passes, with the nets named by the markers
# routed again. The full route of the same layout ended clean after 5 passes,
# so the ECO routes every signal net again, globally and in detail.
set ::eco_full_route 1

# With the flow's layer adjustments the ECO's full global route overflowed
# 1,361 gcell edges in the strip, and sent four nets through 102 gcells inside
# u_ch1, where the partition leaves no track. The detailed router left 16
# shorts against the partition on one of them (chout_data[126]). On the layout
# before the ECO, 0.1 on Metal3 and 0.05 above took the overflow from 1,276
# gcell edges to 35, and the congested gcells inside a partition from 62 to
# none. No spare capacity at all took it to 2, but the detailed route then
# still had 149 markers after 14 passes and two hours.
set ::eco_route_adjustments {Metal3 0.1 Metal4-Metal5 0.05}

# Antennas are repaired on the full route's global route first. On the
# detailed wires of newberg_mgi_eco_14, 56 nets were still over the rule, most
# of them long Metal3 runs into one gate (up to 3.8 times the ratio), which the
# global route's estimate had not shown. An earlier round on the detailed
# wires, with jumpers as well as diodes, started its detailed route again from
# 12,575 markers and stalled in its seventh pass (newberg_mgi_eco_11). With
# diodes alone the same repair on eco_14's finished database put in 104 diodes
# and its detailed route ended clean after four passes in 8 minutes, with no
# antenna net left. The top therefore takes diode-only rounds, three as the
# partition: in a whole ECO of that layout (newberg_mgi_eco_15) the first
# round found 78 nets (152 diodes, 6,142 markers to none in 7 passes), the
# second 6 (25 diodes, 631 markers to none), and one net was left. The full route
# of newberg_mgi_eco_13 ended with three markers on two nets, two of them a
# pin beside a TopMetal1 via stack shorted to VDD, as in newberg_mgi_route_11,
# so one marker round reroutes the few nets at its markers after moving such
# cells.
set ::eco_antenna_rounds 3
set ::eco_antenna_round_args {-diode_only}
set ::eco_marker_rounds 1

# HOST CROSSINGS
# The paths from the AXI side at the east end into the register file and the
# sequencer cross about 1 mm of the strip, on cells that no repair
# strengthens while their slack is positive. On sign-off's extraction of
# newberg_mgi_route_23 they read +0.42 ns, with a sg13g2_buf_2 driving
# 272 fF, and the full route of newberg_mgi_eco_27 took one of them to
# -1.274 ns on two unbuffered nets of 240 and 267 fF. Setup is therefore
# repaired here once with 1 ns more uncertainty between clk and axi_clk than
# the constraints give, and the constraints' values are put back before the
# ECO's own repair, so that nothing tighter is timed or written later.
set crossing_margin 1.0
set file [open $::env(PROJECT_ROOT)/constraints/newberg_mgi_func.sdc]
set func_sdc [read $file]
close $file
set crossings {}
foreach {from to} {clk axi_clk axi_clk clk} {
  if {![regexp "set_clock_uncertainty -from $from -to $to -setup (\[0-9.\]+)" $func_sdc -> value]} {
    error "the functional constraints give no setup uncertainty from $from to $to"
  }
  lappend crossings $from $to $value
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {$value + $crossing_margin}]
}
report_slack "with the crossings tightened"

# The repair alone gained only 0.16 ns there, leaving sg13g2_buf_2 cells
# driving 330 to 362 fF of the crossing wires. Every cell on a failing
# crossing path whose output slew is over 0.4 ns at the slow corner is
# therefore sized up first, to four times its drive where the kit has it.
set crossing_slew 0.4
set sized [dict create]
foreach {from to value} $crossings {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max -corner slow \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.3]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= $crossing_slew} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[dict exists $sized [get_full_name $cell]] || [string match *dly* $master] || ![regexp {^(sg13g2_\w+_)([0-9]+)$} $master -> stem drive]} {
        continue
      }
      foreach factor {4 2} {
        set stronger $stem[expr {$drive * $factor}]
        if {[llength [get_lib_cells -quiet */$stronger]] > 0} {
          if {[replace_cell [get_full_name $cell] $stronger]} {
            dict set sized [get_full_name $cell] $stronger
          }
          break
        }
      }
    }
  }
}
puts "ECO sized up [dict size $sized] cells on the crossings"

est::set_parasitics_src placement
if {[catch {repair_timing -setup -setup_margin 0.3 -repair_tns 100 -verbose} message]} {
  if {![string match *GRT-0703* $message]} {
    error $message
  }
  puts "ECO crossing repair stopped with $message"
}
report_slack "after the crossing repair"
foreach {from to value} $crossings {
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup $value
}
