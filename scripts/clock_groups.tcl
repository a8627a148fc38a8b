set odb_file $::env(ODB)
set corner [expr {[info exists ::env(CORNER)] && $::env(CORNER) ne "" ? $::env(CORNER) : "slow"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
foreach file [concat $odb_file $spef] {
  if {![file readable $file]} {
    puts "FAIL missing $file"
    exit 1
  }
}

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram/${macro}_$sram_suffix.lib
}

# DESIGN AND PARASITICS
read_db $odb_file
source $::env(PROJECT_ROOT)/flow/common/layer_rc.tcl
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/mgi_channel_func.sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# The arrival at a sink is taken midway between its early and late arrival,
# as in the clock arrival check.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Walks from a sink to the clock port and returns the clock gate on the way
# (empty if none) and the number of cells passed.
proc trace {iterm} {
  set gate ""
  set levels 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    incr levels
    if {[string match sg13g2_*lgcp_* $master]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list $gate $levels]
}

# SINKS
set groups {}
set depths {}
set slews {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match *gcp* [get_property $cell ref_name]] || [string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    continue
  }
  set time [arrival $pin]
  if {$time eq ""} {
    puts "FAIL no clock arrival at [get_full_name $pin]"
    continue
  }
  lassign [trace [sta::sta_to_db_pin $pin]] gate levels
  set group [expr {$gate eq "" ? "ungated registers" : $gate}]
  dict lappend groups $group $time
  dict lappend depths $group $levels
  dict lappend slews $group [get_property $pin slew_max_rise]
}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![string match *_CLK [get_property $pin lib_pin_name]]} {
      continue
    }
    lassign [trace [sta::sta_to_db_pin $pin]] gate levels
    dict lappend groups "SRAM clock pins" [arrival $pin]
    dict lappend depths "SRAM clock pins" $levels
    dict lappend slews "SRAM clock pins" [get_property $pin slew_max_rise]
  }
}

# REPORT
set pin_time [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {arrival $pin}]]
puts [format "PIN clk %.3f ns" $pin_time]
set all {}
set all_slews {}
foreach group [lsort [dict keys $groups]] {
  set values [dict get $groups $group]
  set levels [lsort -integer -unique [dict get $depths $group]]
  set gate_time ""
  if {[get_cells -quiet $group] ne ""} {
    set gate_time [format "gate %.3f" [arrival [get_pins $group/CLK]]]
  }
  set slew [tcl::mathfunc::max {*}[dict get $slews $group]]
  puts [format "GROUP %-44s %5d  min %.3f  max %.3f  mean %.3f  slew %.3f  levels %s %s" $group [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $slew [join $levels ,] $gate_time]
  lappend all {*}$values
  lappend all_slews {*}[dict get $slews $group]
}
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
puts [format "ALL %d sinks  min %.3f  max %.3f  mean %.3f  skew %.3f  insertion from pin %.3f ns  slew max %.3f ns" [llength $all] \
  [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $mean \
  [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] [expr {$mean - $pin_time}] \
  [tcl::mathfunc::max {*}$all_slews]]
