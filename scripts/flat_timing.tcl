set faults 0
proc fault {message} {
  global faults
  puts "FAIL $message"
  incr faults
}

proc finish {name} {
  global faults
  if {$faults} {
    puts "$name: FAILED, $faults faults"
    exit 1
  }
  puts "$name: passed"
  exit 0
}

proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fault "$script: $message"
  }
  return $text
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [setting MODE func]
set corner [setting CORNER slow]
set results build/flow/results/ihp-sg13g2
set partition_netlist [setting PARTITION_NETLIST $results/mgi_channel/eco/6_final.v]
set partition_spef [setting PARTITION_SPEF $results/mgi_channel/eco/6_final.spef]
set unannotated_limit [setting UNANNOTATED_LIMIT 10]
if {![info exists timed_level]} {
  set timed_level newberg_mgi
}
if {![info exists label]} {
  set label "flat_timing $mode $corner"
}
if {$timed_level eq "newberg_mgi"} {
  set top_netlist [setting TOP_NETLIST $results/newberg_mgi/base/6_final.v]
  set top_spef [setting TOP_SPEF $results/newberg_mgi/base/6_final.spef]
  set sdc [setting SDC constraints/newberg_mgi_$mode.sdc]
  set inputs [list $top_netlist $top_spef $partition_netlist $partition_spef $sdc]
} else {
  set sdc [setting SDC constraints/mgi_channel_$mode.sdc]
  set inputs [list $partition_netlist $partition_spef $sdc]
}
puts "$label: [join $inputs {, }]"
foreach file $inputs {
  if {![file readable $file]} {
    fault "missing $file"
  }
}
if {$faults} {
  finish $label
}

# LIBRARIES
# The partition is read as its netlist, never as its timing view, so that
# every path inside the copies is timed with its own parasitics.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram/${macro}_$sram_suffix.lib
}

# NETLISTS AND PARASITICS
read_verilog $partition_netlist
if {$timed_level eq "newberg_mgi"} {
  read_verilog $top_netlist
}
if {![link_design -no_black_boxes $timed_level]} {
  fault "$timed_level does not link"
  finish $label
}
if {$timed_level eq "newberg_mgi"} {
  set copies [lsort [lmap cell [get_cells -filter "ref_name == mgi_channel" *] {get_full_name $cell}]]
  if {$copies ne {u_ch0 u_ch1 u_ch2 u_ch3}} {
    fault "expected partitions u_ch0 to u_ch3, found {$copies}"
  }
  read_spef $top_spef
  foreach copy $copies {
    read_spef -path $copy $partition_spef
  }
} else {
  read_spef $partition_spef
}

# Outputs that drive nothing (dummy clock loads, the delay SRAM's unused read
# port) have no parasitics in any extraction, so only drivers with a load count.
set annotation [capture {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fault "no count of unannotated drivers in the annotation report"
}
set unannotated {}
foreach line [lsort -unique [split $annotation \n]] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [$pin net] eq "NULL"} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects [$pin net]]] > 1} {
    lappend unannotated $name
  }
}
puts "Unannotated drivers with a load: [llength $unannotated]"
if {[llength $unannotated] > $unannotated_limit} {
  puts [join [lrange $unannotated 0 19] \n]
  fault "[llength $unannotated] loaded nets have no parasitics, more than $unannotated_limit"
}

# CONSTRAINTS
# The clocks are propagated through the built trees of both levels, and the port
# budgets count from the mean arrival at the registers.
set ::clock_tree_built 1
set log [capture {read_sdc $sdc}]
puts -nonewline $log
foreach line [split $log \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    fault "$sdc: $line"
  }
}
set_propagated_clock [all_clocks]

set unconstrained [capture {check_setup -verbose -unconstrained_endpoints}]
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  fault "check_setup reports unconstrained endpoints"
}
if {[info exists load_only]} {
  return
}

# SLACK
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {abs($setup) > 1.0 || abs($hold) > 1.0} {
  fault "no constrained path was timed"
} else {
  set setup_ns [expr {$setup * 1e9}]
  set hold_ns [expr {$hold * 1e9}]
  puts [format "SUMMARY %s %s setup_ns %.3f tns_ns %.3f hold_ns %.3f" $mode $corner $setup_ns \
    [expr {[sta::total_negative_slack_cmd max] * 1e9}] $hold_ns]
  if {$setup_ns < 0.0} {
    fault [format "setup slack %.3f ns in %s at %s" $setup_ns $mode $corner]
  }
  if {$hold_ns < 0.0} {
    fault [format "hold slack %.3f ns in %s at %s" $hold_ns $mode $corner]
  }
}

# PATHS
foreach {side check} {max setup min hold} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
    puts [format "WORST %s %.3f ns from %s to %s" $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    break
  }
}
puts "WORST SETUP PATHS"
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pin} -format full_clock_expanded -digits 3
report_checks -path_delay max -format end -group_path_count 20 -endpoint_path_count 1 -digits 3
puts "WORST HOLD PATHS"
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pin} -format full_clock_expanded -digits 3
report_checks -path_delay min -format end -group_path_count 20 -endpoint_path_count 1 -digits 3

finish $label
