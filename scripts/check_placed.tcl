set level $::env(LEVEL)
set faults 0
proc fault {message} {
  global faults
  puts "FAIL $message"
  incr faults
}

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {$level eq "mgi_channel"} {
  read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
} else {
  read_liberty $sram/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty build/flow/results/ihp-sg13g2/mgi_channel/base/mgi_channel_slow.lib
}
read_db $::env(ODB)
source $::env(PROJECT_ROOT)/flow/common/layer_rc.tcl

# CONSTRAINTS
# Every name in the SDC must match something, and nothing may be left untimed.
utl::teeStringBegin
read_sdc $::env(SDC)
set log [utl::teeStringEnd]
foreach line [split $log \n] {
  if {[regexp {WARNING STA|ERROR STA} $line]} {
    fault "$::env(SDC): $line"
  }
}
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -multiple_clock -loops -generated_clocks
set log [utl::teeStringEnd]
foreach line [split $log \n] {
  if {[regexp {^Warning|unconstrained|no clock|no input delay|loop} $line]} {
    fault "check_setup: $line"
  }
}

# MACROS
# Each macro is fixed, lies inside the core on the manufacturing grid and
# overlaps no other macro.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fault "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMax] > [$second xMin] && [$box xMin] < [$second xMax] && [$box yMax] > [$second yMin] && [$box yMin] < [$second yMax]} {
      fault "macro $name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
# Every supply pin of every instance is on a supply net, and each net is one
# connected grid that reaches every cell.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fault "supply net $net: $message"
  }
}

if {$faults} {
  puts "check_placed: $level with $::env(SDC) FAILED, $faults faults"
  exit 1
}
puts "check_placed: $level with $::env(SDC) passed"
