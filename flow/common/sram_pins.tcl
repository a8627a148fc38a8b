# SRAM INPUTS ON LONG NETS
# An SRAM data pin allows 0.595 ns of slew at the slow corner, where a
# standard cell input allows 2.51 ns, and the ECO judges its new nets on
# placement estimates before it routes them. sram_pin_buffers gives every SRAM
# signal input on a net whose pins span more than span_um (half the perimeter
# of their box) a buffer of its own beside the pin, so that the long wire
# ends at standard cell inputs; with delay_cells set, also every SRAM input
# driven by a delay cell, whose output is the weakest of the library.
proc sram_pin_buffers {span_um {delay_cells 0}} {
  set block [ord::get_db_block]
  set span [ord::microns_to_dbu $span_um]
  set loads {}
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]
          || [string match *CLK* [[$iterm getMTerm] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        continue
      }
      set x1 $x
      set x2 $x
      set y1 $y
      set y2 $y
      foreach other [$net getITerms] {
        lassign [$other getAvgXY] found_other other_x other_y
        if {$found_other} {
          set x1 [expr {min($x1, $other_x)}]
          set x2 [expr {max($x2, $other_x)}]
          set y1 [expr {min($y1, $other_y)}]
          set y2 [expr {max($y2, $other_y)}]
        }
      }
      set extent [expr {$x2 - $x1 + $y2 - $y1}]
      set delay_driven 0
      if {$delay_cells} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [string match sg13g2_dlygate* [[[$other getInst] getMaster] getName]]} {
            set delay_driven 1
          }
        }
      }
      if {$extent > $span || $delay_driven} {
        lappend loads [list [$inst getName]/[[$iterm getMTerm] getName] $x $y $extent]
      }
    }
  }
  foreach load $loads {
    lassign $load name x y extent
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name sram_pin_buffer -net_name sram_pin_buffered
    puts [format "ECO buffered %s beside the pin, on a net of %.0f um" $name [ord::dbu_to_microns $extent]]
  }
  return [llength $loads]
}
