# The flat design is read by the flat timing script, which stops after its
# constraints are read.
set load_only 1
set label "clock_pin_skew $::env(CORNER)"
source [file dirname [info script]]/flat_timing.tcl

# RESERVED SKEW
# The func constraints give the paths between clk and axi_clk more uncertainty
# than the clocks' own, on each side. The difference is read from the SDC.
set text [read [open $sdc]]
set reserved {}
foreach check {setup hold} {
  if {![regexp "set_clock_uncertainty -$check (\\S+) \\\[all_clocks\\\]" $text -> own]} {
    fault "no $check uncertainty of all clocks in $sdc"
    continue
  }
  foreach {from to} {clk axi_clk axi_clk clk} {
    if {![regexp "set_clock_uncertainty -from $from -to $to -$check (\\S+)" $text -> between]} {
      fault "no $check uncertainty from $from to $to in $sdc"
      continue
    }
    lappend reserved [expr {$between - $own}]
  }
}
if {$faults} {
  finish $label
}
set reserved_ns [tcl::mathfunc::min {*}$reserved]

# WORST SLACK BETWEEN THE CLOCKS
set slacks [dict create]
foreach {from to} {clk axi_clk axi_clk clk} {
  foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
      -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      fault "no $check path from $from to $to"
      continue
    }
    set path [lindex $paths 0]
    set slack_ns [get_property $path slack]
    dict set slacks $from,$to,$check $slack_ns
    puts [format "PATH %s %s to %s %.3f ns from %s to %s" $check $from $to $slack_ns \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
if {$faults} {
  finish $label
}

# TOLERANCE
# An axi_clk pin later than clk by s adds s to the setup slack from clk and to
# the hold slack into clk, and takes s from the other two.
set late [expr {$reserved_ns + min([dict get $slacks clk,axi_clk,hold], [dict get $slacks axi_clk,clk,setup])}]
set early [expr {$reserved_ns + min([dict get $slacks clk,axi_clk,setup], [dict get $slacks axi_clk,clk,hold])}]
puts [format "SUMMARY %s axi_clk pin late by up to %.3f ns, early by up to %.3f ns (%.2f ns reserved)" \
  $::env(CORNER) $late $early $reserved_ns]
if {$late < $reserved_ns || $early < $reserved_ns} {
  fault [format "the tolerance at %s is below the %.2f ns reserved" $::env(CORNER) $reserved_ns]
}
finish $label
