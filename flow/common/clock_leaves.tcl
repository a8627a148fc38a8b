proc sink_arrival {pin {corner slow}} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk $corner]} {
    utl::error FLW 931 "No $corner clk arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# Every register and SRAM clock pin of clk is a sink, grouped by the buffer
# that drives it.
proc leaf_sinks {} {
  set pins [all_registers -clock_pins]
  foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
    lappend pins {*}[get_pins -of_objects $cell -filter "direction == input && lib_pin_name =~ *_CLK"]
  }
  set leaves [dict create]
  foreach pin [lsort -unique $pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match *lgcp* [get_property $cell ref_name]]} {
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

proc sink_times {leaves corner} {
  set times {}
  dict for {leaf pins} $leaves {
    lappend times {*}[lmap pin $pins {sink_arrival $pin $corner}]
  }
  return $times
}

proc report_leaves {when leaves} {
  sta::worst_slack_cmd max
  foreach corner {slow fast} {
    set times [sink_times $leaves $corner]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "ECO clock sinks %s, %s: %d from %.3f to %.3f ns, mean %.3f, skew %.3f ns" $when $corner \
      [llength $times] $low $high [mean $times] [expr {$high - $low}]]
  }
}

# A leaf drives sinks only. Where a branch buffer of the tree drives sinks
# beside other buffers, those sinks get a leaf buffer of their own, so that
# their delay can be set apart from the branch.
proc drives_buffers {inst} {
  foreach load [[[$inst findITerm X] getNet] getITerms] {
    if {[$load isInputSignal] && ([is_buffer [$load getInst]] || [string match *lgcp* [[[$load getInst] getMaster] getName]])} {
      return 1
    }
  }
  return 0
}

proc measure_leaves {leaves {corner slow}} {
  sta::worst_slack_cmd max
  set means [dict create]
  dict for {leaf pins} $leaves {
    dict set means $leaf [mean [lmap pin $pins {sink_arrival $pin $corner}]]
  }
  return $means
}

# The sinks below a cell, found through buffers and clock gates.
proc sinks_below {inst sinks} {
  set found {}
  if {[dict exists $sinks [$inst getName]]} {
    lappend found [$inst getName]
  }
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        set name [$load_inst getName]
        if {[dict exists $sinks $name]} {
          lappend found $name
        } elseif {[is_buffer $load_inst] || [string match *lgcp* [[$load_inst getMaster] getName]]} {
          lappend queue $load_inst
        }
      }
    }
  }
  return [lsort -unique $found]
}

# The cell that now drives the input of a given load pin
proc head_of {load_pin} {
  set iterm [sta::sta_to_db_pin $load_pin]
  set driver [[$iterm getNet] getFirstOutput]
  return [$driver getInst]
}

# remove_buffers looks its arguments up by pattern and strips every buffer
# when none matches, and get_full_name drops the escapes of bracketed names.
# A buffer is therefore removed as the object found from its database name.
proc remove_buffer {name} {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    utl::error FLW 934 "Buffer $name not found for removal"
  }
  remove_buffers $cell
}
