# The port whose clock reaches a register clock pin, through buffers, inverters
# and clock gates; empty when the path leads anywhere else.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Scan flops of the block, as a dictionary from instance to the clock port
proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
      dict set found $inst [clock_port [$inst findITerm CLK]]
    }
  }
  return $found
}

# The net that drives an input pin, traced back through buffers and inverters
# to the first other cell or port; returns that driver's net.
proc source_net {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# The input pin of the gate in front of scan_out[index] that is neither test_mode
# nor scan_en. In the RTL that gate passes the chain's upstream end in test mode.
# Synthesis may have split it into a NAND and an inverter, so the search walks
# back through buffers and inverters to the first cell with several inputs.
proc chain_hook {index} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL"} {
    utl::error FLW 903 "No port scan_out\[$index\]"
  }
  set test_nets [list [[$block findBTerm test_mode] getNet] [[$block findBTerm scan_en] getNet]]
  set net [$port getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      utl::error FLW 904 "scan_out\[$index\] has no driving cell"
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  set hooks {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [source_net $iterm] ni $test_nets} {
      lappend hooks $iterm
    }
  }
  if {[llength $hooks] != 1} {
    utl::error FLW 905 "Gate [$inst getName] in front of scan_out\[$index\] has [llength $hooks] inputs besides test_mode and scan_en"
  }
  return [lindex $hooks 0]
}
