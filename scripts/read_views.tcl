set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
set build $::env(BUILD)
set run [expr {[info exists ::env(RUN)] ? $::env(RUN) : "unnamed"}]
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc finish {} {
  if {$::failures} {
    puts "read_views: $::env(CORNER) FAILED, $::failures faults"
    exit 1
  }
  puts "read_views: $::env(CORNER) passed"
  exit 0
}

# VIEW FILES
# Only what a chip team receives: the kit's cells and SRAMs, and the block's
# own LEF and one corner's Liberty.
if {![dict exists {slow 1 fast 1 typ 1} $corner]} {
  fail "corner $corner is not slow, fast or typ"
  finish
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
set libs [list $platform/lib/sg13g2_stdcell_$suffix.lib]
foreach macro $macros {
  lappend lefs $sram/lef/$macro.lef
  lappend libs $sram/lib/${macro}_$sram_suffix.lib
}
set block_lef $views/newberg_mgi.lef
set block_lib $views/newberg_mgi_$corner.lib
lappend lefs $block_lef
lappend libs $block_lib
foreach file [concat $lefs $libs constraints/newberg_mgi_func.sdc] {
  if {![file isfile $file]} {
    fail "missing $file"
  }
}
if {$failures} {
  finish
}
puts "VIEWS $block_lef $block_lib (run $run)"
foreach file $lefs {
  read_lef $file
}
foreach file $libs {
  read_liberty $file
}

# PORTS
# Every signal pin of the LEF needs a Liberty pin of the same direction, and
# the reverse.
set master [[ord::get_db] findMaster newberg_mgi]
set cell [sta::find_liberty_cell newberg_mgi]
if {$master eq "NULL" || $cell eq "NULL"} {
  fail "newberg_mgi is missing from [expr {$master eq "NULL" ? $block_lef : $block_lib}]"
  finish
}
set lef_ports {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
    continue
  }
  dict set lef_ports [$mterm getName] [string tolower [$mterm getIoType]]
}
set lib_ports {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_pwr_gnd]} continue
  set members [list $port]
  if {[$port is_bus]} {
    set members {}
    set bits [$port member_iterator]
    while {[$bits has_next]} {
      lappend members [$bits next]
    }
    $bits finish
  }
  foreach member $members {
    if {[$member name] in $supplies} continue
    dict set lib_ports [$member name] [sta::liberty_port_direction $member]
  }
}
$iterator finish
dict for {name direction} $lef_ports {
  if {![dict exists $lib_ports $name]} {
    fail "LEF pin $name has no Liberty pin"
  } elseif {[dict get $lib_ports $name] ne $direction} {
    fail "pin $name is $direction in the LEF and [dict get $lib_ports $name] in the Liberty view"
  }
}
dict for {name direction} $lib_ports {
  if {![dict exists $lef_ports $name]} {
    fail "Liberty pin $name has no LEF pin"
  }
}
puts "PORTS [dict size $lef_ports] signal pins in the LEF, [dict size $lib_ports] in the Liberty view"
# The timing model writes the supply pins as plain inputs, not as pg_pin groups.
foreach name $supplies {
  if {[$cell find_liberty_port $name] ne "NULL"} {
    puts "note: supply pin $name is a plain input in the Liberty view"
  }
}

# TIMING ARCS
# A data input needs setup and hold against a clock, an output a clock-to-output
# arc.
set arcs {}
foreach arc_set [$cell timing_arc_sets] {
  dict lappend arcs [[$arc_set to] name] [$arc_set role]
}
set clock_pins {}
dict for {name direction} $lib_ports {
  set roles [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
  if {[sta::liberty_port_property [$cell find_liberty_port $name] is_clock]} {
    lappend clock_pins $name
  } elseif {$direction eq "input" && !("setup" in $roles && "hold" in $roles)} {
    fail "input $name has no setup and hold arc"
  } elseif {$direction eq "output" && "Reg Clk to Q" ni $roles} {
    fail "output $name has no clock-to-output arc"
  }
}
puts "CLOCK PINS $clock_pins"

# WRAPPER
# The block's LEF pins, as buses where they are numbered, each wired to a port
# of the same name.
set buses {}
dict for {name direction} $lef_ports {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base $index
    dict set bus_direction $base $direction
  } else {
    dict set buses $name {}
    dict set bus_direction $name $direction
  }
}
file mkdir $build
set wrapper $build/newberg_mgi_wrapper.v
set handle [open $wrapper w]
puts $handle "module newberg_mgi_wrapper ([join [dict keys $buses] {, }]);"
dict for {base indices} $buses {
  set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
  puts $handle "  [dict get $bus_direction $base] $range$base;"
}
puts $handle "  newberg_mgi u_block ("
puts $handle [join [lmap base [dict keys $buses] {string cat "    ." $base ( $base )}] ",\n"]
puts $handle "  );"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design newberg_mgi_wrapper

# CONSTRAINTS
# The SDC's crossing exceptions name cells inside the block, which a view does
# not have, so they match nothing here and only warn.
if {[catch {read_sdc constraints/newberg_mgi_func.sdc} message]} {
  fail "constraints/newberg_mgi_func.sdc: $message"
  finish
}

# The chip's tree delivers each clock at the block's pin, so the clock ports
# get no driving cell and every time below counts from the clock edge at the pin.
set_drive 0 [get_ports $clock_pins]
set_propagated_clock [all_clocks]

# PORT GROUPS
set groups {
  target tgt*
  reset rst_n
  DAC out_*
  AXI axi_*
  JTAG jtag_*
  scan {scan_* test_mode}
}

proc edge_time {tag} {
  if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^])} $tag -> clock mark]} {
    fail "cannot read the clock of path tag $tag"
    return [list "" 0.0]
  }
  return [list $clock [sta::time_sta_ui [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]]]
}

# Each port's worst setup and hold path, with the neighbour's clock: the clock
# of its input or output delay. A row holds one group, direction and clock.
set labels {}
set constant {}
dict for {name direction} $lef_ports {
  if {$name in $clock_pins} continue
  set group ""
  foreach {candidate patterns} $groups {
    foreach pattern $patterns {
      if {$group eq "" && [string match $pattern $name]} {
        set group $candidate
      }
    }
  }
  if {$group eq ""} {
    fail "port $name is in no group"
    continue
  }
  if {[sta::pin_case_logic_value [sta::get_port_pin [get_ports $name]]] in {0 1}} {
    lappend constant $name
    continue
  }
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set found 0
    foreach end [find_timing_paths $option [get_ports $name] -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
      if {[$end is_unconstrained]} continue
      set found 1
      set start [[$end path] start_path]
      if {$direction eq "input"} {
        lassign [edge_time [$start tag]] clock edge
        set delay [expr {[sta::time_sta_ui [$start arrival]] - $edge}]
        set need [sta::time_sta_ui [$end margin]]
      } else {
        set clock [sta::get_name [$end target_clk]]
        lassign [edge_time [$start tag]] launch edge
        set delay [expr {($side eq "max" ? 1 : -1) * [sta::time_sta_ui [$end margin]]}]
        set need [expr {[sta::time_sta_ui [$end data_arrival_time]] - $edge}]
      }
      set label [list $group $direction $clock]
      if {$label ni $labels} {
        lappend labels $label
      }
      if {![info exists ports($label)] || $name ni $ports($label)} {
        lappend ports($label) $name
      }
      set slack [sta::time_sta_ui [$end slack]]
      lappend view($label,$check) $need
      lappend delays($label,$check) $delay
      lappend slacks($label,$check) $slack
      lappend bounds($clock) [list [expr {($direction eq "input") == ($check eq "setup") ? "late" : "early"}] $slack \
        "$group $direction $check"]
    }
    if {!$found} {
      fail "port $name has no constrained $check path"
    }
  }
}

# NEIGHBOUR ARRIVAL
# A neighbour clocked T after the block's pin takes T from an input's setup
# slack and gives it to its hold, and the reverse at an output. Each clock's
# window is where every slack stays positive, and the ports are judged at its
# centre.
foreach clock [lsort [array names bounds]] {
  set early {-1e9 {}}
  set late {1e9 {}}
  foreach bound $bounds($clock) {
    lassign $bound kind slack label
    if {$kind eq "late" && $slack < [lindex $late 0]} {
      set late [list $slack $label]
    } elseif {$kind eq "early" && -$slack > [lindex $early 0]} {
      set early [list [expr {-$slack}] $label]
    }
  }
  set arrival($clock) [expr {([lindex $early 0] + [lindex $late 0]) / 2}]
  puts [format "ARRIVAL %-8s from %.3f ns (%s) to %.3f ns (%s) after the clock pin, judged at %.3f ns" $clock \
    [lindex $early 0] [lindex $early 1] [lindex $late 0] [lindex $late 1] $arrival($clock)]
  if {[lindex $early 0] > [lindex $late 0]} {
    fail "no arrival of the neighbours' $clock meets every budget"
  }
}

# REPORT
set order [lmap {group patterns} $groups {set group}]
set labels [lsort -command {apply {{a b} {
  upvar order order
  expr {[lsearch $order [lindex $a 0]] - [lsearch $order [lindex $b 0]]}
}}} $labels]
foreach label $labels {
  lassign $label group direction clock
  set sign [expr {$direction eq "input" ? -1 : 1}]
  set setup [expr {[tcl::mathfunc::min {*}$slacks($label,setup)] + $sign * $arrival($clock)}]
  set hold [expr {[tcl::mathfunc::min {*}$slacks($label,hold)] - $sign * $arrival($clock)}]
  if {$direction eq "input"} {
    set figures [format "setup %6.3f hold %6.3f" [tcl::mathfunc::max {*}$view($label,setup)] \
      [tcl::mathfunc::max {*}$view($label,hold)]]
  } else {
    set figures [format "output %6.3f to %6.3f" [tcl::mathfunc::min {*}$view($label,hold)] \
      [tcl::mathfunc::max {*}$view($label,setup)]]
  }
  puts [format "GROUP %-10s %-6s %-7s %3d ports | view %s | delay %6.3f %6.3f | slack setup %6.3f hold %6.3f" \
    $group $direction $clock [llength $ports($label)] $figures \
    [tcl::mathfunc::max {*}$delays($label,setup)] [tcl::mathfunc::min {*}$delays($label,hold)] $setup $hold]
  if {$setup < 0} {
    fail "$group $direction on $clock misses setup by [format %.3f [expr {-$setup}]] ns"
  }
  if {$hold < 0} {
    fail "$group $direction on $clock misses hold by [format %.3f [expr {-$hold}]] ns"
  }
}
if {[llength $constant]} {
  puts "CONSTANT in func by case analysis: [join $constant {, }]"
}
finish
