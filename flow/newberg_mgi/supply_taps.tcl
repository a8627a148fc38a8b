# SUPPLY TAPS
# The chip grid taps both rails on TopMetal2, three times on the north edge (at
# 1/6, 1/2 and 5/6 of the width) and twice on the south edge (at 1/4 and 3/4).
# The outermost strap on each edge belongs to one rail, so the other rail could
# not reach the edge there. At each tap the outer strap is opened, and a stub
# of the inner rail runs through the gap from its own strap to the die edge.
# The outer rail's tap is a stub of its own, just east of the gap, from its
# strap to the die edge.
#
# A TopMetal1 bridge under each gap joins the two ends of the opened strap.
# Without it every tap of the outer rail fed its strap in one direction only,
# and drop analysis read 1.83% on VSS against 0.97% on VDD. Inner-rail
# TopMetal1 is cut back 5 um clear of the bridge, where it only ran under the
# outer strap.
set block [ord::get_db_block]
set top_metal [[[$block getDataBase] getTech] findLayer TopMetal2]
set die [$block getDieArea]
set die_width [expr {[$die xMax] - [$die xMin]}]
set stub_width [ord::microns_to_dbu 16.0]
# 5 um to the outer strap's ends, the spacing of wide TopMetal2 lines (TM2.bR)
set clearance [ord::microns_to_dbu 5.0]
set tap_offset [ord::microns_to_dbu 30.0]
set bridge_overlap [ord::microns_to_dbu 20.0]
set top_via_gap [ord::microns_to_dbu 3.0]
set lower_metal [[[$block getDataBase] getTech] findLayer TopMetal1]

proc snap {value} {
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  expr {int(round(double($value) / $grid)) * $grid}
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}
}

# Pin of a rail on TopMetal2
proc add_pin {net layer x1 y1 x2 y2} {
  set pin [odb::dbBPin_create [[ord::get_db_block] findBTerm [$net getName]]]
  odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
  $pin setPlacementStatus FIRM
}

# Cut the inner rail's TopMetal1 back from a keep-out box, towards the core,
# with the vias that land on the part taken away
proc clear_lower_metal {net layer edge x1 y1 x2 y2} {
  set shapes {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[$box getTechLayer] eq $layer && [overlaps $box $x1 $y1 $x2 $y2]} {
          lappend shapes [list $swire $box]
        }
        continue
      }
      set shape [$box getBlockVia]
      if {$shape eq "NULL"} {
        set shape [$box getTechVia]
      }
      if {[$shape getTopLayer] eq $layer || [$shape getBottomLayer] eq $layer} {
        lappend vias $box
      }
    }
  }

  set kept {}
  set removed {}
  foreach item $shapes {
    lassign $item swire box
    if {$edge eq "north"} {
      lappend removed [list [$box xMin] $y1 [$box xMax] [$box yMax]]
      lappend kept [list $swire [$box xMin] [$box yMin] [$box xMax] $y1]
    } else {
      lappend removed [list [$box xMin] [$box yMin] [$box xMax] $y2]
      lappend kept [list $swire [$box xMin] $y2 [$box xMax] [$box yMax]]
    }
  }
  foreach via $vias {
    foreach area $removed {
      if {[overlaps $via {*}$area]} {
        odb::dbSBox_destroy $via
        break
      }
    }
  }
  foreach item $shapes {
    odb::dbSBox_destroy [lindex $item 1]
  }
  foreach item $kept {
    lassign $item swire kx1 ky1 kx2 ky2
    if {$ky2 > $ky1} {
      odb::dbSBox_create $swire $layer $kx1 $ky1 $kx2 $ky2 STRIPE
    }
  }
  foreach swire [lsort -unique [lmap item $kept {lindex $item 0}]] {
    if {[llength [$swire getWires]] == 0} {
      odb::dbSWire_destroy $swire
    }
  }
  return [llength $shapes]
}

# Straps and pins of both rails on TopMetal2
set straps {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_metal} {
        continue
      }
      lappend straps [list $net_name $swire $box]
    }
  }
}
if {[llength $straps] < 4} {
  utl::error FLW 913 "Found [llength $straps] TopMetal2 straps, too few for a grid"
}

proc edge_straps {straps edge} {
  set sorted [lsort -real -index 0 [lmap strap $straps {
    list [[lindex $strap 2] yMin] {*}$strap
  }]]
  if {$edge eq "north"} {
    set sorted [lreverse $sorted]
  }
  set outer [lrange [lindex $sorted 0] 1 end]
  foreach item [lrange $sorted 1 end] {
    if {[lindex $item 1] ne [lindex $outer 0]} {
      return [list $outer [lrange $item 1 end]]
    }
  }
  utl::error FLW 914 "No strap of the inner rail on the $edge edge"
}

set taps [list \
  north [list [expr {1.0 / 6.0}] 0.5 [expr {5.0 / 6.0}]] \
  south [list 0.25 0.75]]
set opened {}
foreach {edge fractions} $taps {
  lassign [edge_straps $straps $edge] outer inner
  lassign $outer outer_net outer_wire outer_box
  lassign $inner inner_net inner_wire inner_box
  set inner_rail [$block findNet $inner_net]
  set outer_rail [$block findNet $outer_net]

  # TopVia2 of the grid's crossings on the outer strap, used again for the bridges
  set bridge_via ""
  foreach swire [$outer_rail getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || ![overlaps $box [$outer_box xMin] [$outer_box yMin] [$outer_box xMax] [$outer_box yMax]]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[$via getTopLayer] ne $top_metal} {
        continue
      }
      if {$bridge_via eq "" && [$box yMin] == [$outer_box yMin] && [$box yMax] == [$outer_box yMax]} {
        set bridge_via $via
        set bridge_via_width [expr {[$box xMax] - [$box xMin]}]
        set bridge_wire $swire
      }
    }
  }
  if {$bridge_via eq ""} {
    utl::error FLW 915 "No TopVia2 spans the outer strap on the $edge edge"
  }

  set segments [list [list [$outer_box xMin] [$outer_box xMax]]]
  foreach fraction $fractions {
    set center [snap [expr {[$die xMin] + $fraction * $die_width}]]
    set gap_left [expr {$center - $stub_width / 2 - $clearance}]
    set gap_right [expr {$center + $stub_width / 2 + $clearance}]

    # Open the outer strap
    set cut {}
    foreach segment $segments {
      lassign $segment left right
      if {$right <= $gap_left || $left >= $gap_right} {
        lappend cut $segment
        continue
      }
      if {$left < $gap_left} {
        lappend cut [list $left $gap_left]
      }
      if {$right > $gap_right} {
        lappend cut [list $gap_right $right]
      }
    }
    set segments $cut

    # Stub of the inner rail to the edge
    if {$edge eq "north"} {
      set y1 [$inner_box yMin]
      set y2 [$die yMax]
    } else {
      set y1 [$die yMin]
      set y2 [$inner_box yMax]
    }
    set x1 [expr {$center - $stub_width / 2}]
    set x2 [expr {$center + $stub_width / 2}]
    odb::dbSBox_create $inner_wire $top_metal $x1 $y1 $x2 $y2 STRIPE
    add_pin $inner_rail $top_metal $x1 $y1 $x2 $y2

    # Stub of the outer rail to the edge
    if {$edge eq "north"} {
      set y1 [$outer_box yMin]
      set y2 [$die yMax]
    } else {
      set y1 [$die yMin]
      set y2 [$outer_box yMax]
    }
    set x1 [expr {$center + $tap_offset - $stub_width / 2}]
    set x2 [expr {$center + $tap_offset + $stub_width / 2}]
    odb::dbSBox_create $outer_wire $top_metal $x1 $y1 $x2 $y2 STRIPE
    add_pin $outer_rail $top_metal $x1 $y1 $x2 $y2

    # TopVia2 of the outer rail left in the gap
    foreach swire [$outer_rail getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box xMax] <= $gap_left || [$box xMin] >= $gap_right} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[$via getTopLayer] ne $top_metal} {
          continue
        }
        if {[$box yMax] <= [$outer_box yMin] || [$box yMin] >= [$outer_box yMax]} {
          continue
        }
        odb::dbSBox_destroy $box
      }
    }

    # Bridge under the gap
    set bridge_left [expr {$gap_left - $bridge_overlap}]
    set bridge_right [expr {$gap_right + $bridge_overlap}]
    set bridge_bottom [$outer_box yMin]
    set bridge_top [$outer_box yMax]

    # A strap of the outer rail that ends short of the bridge is taken in
    foreach swire [$outer_rail getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $lower_metal || [$box yMax] <= $bridge_bottom \
            || [$box yMin] >= $bridge_top} {
          continue
        }
        if {[$box xMax] > $bridge_right && [$box xMin] < $bridge_right + $clearance} {
          set bridge_right [$box xMax]
        }
        if {[$box xMin] < $bridge_left && [$box xMax] > $bridge_left - $clearance} {
          set bridge_left [$box xMin]
        }
      }
    }
    if {$edge eq "north"} {
      set keep_out [list [expr {$bridge_left - $clearance}] [expr {$bridge_bottom - $clearance}] \
        [expr {$bridge_right + $clearance}] [$die yMax]]
    } else {
      set keep_out [list [expr {$bridge_left - $clearance}] [$die yMin] \
        [expr {$bridge_right + $clearance}] [expr {$bridge_top + $clearance}]]
    }
    set cut_back [clear_lower_metal $inner_rail $lower_metal $edge {*}$keep_out]
    odb::dbSBox_create $outer_wire $lower_metal $bridge_left $bridge_bottom $bridge_right $bridge_top STRIPE
    set outer_vias {}
    foreach swire [$outer_rail getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || ![overlaps $box $bridge_left $bridge_bottom $bridge_right $bridge_top]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[$via getTopLayer] eq $top_metal} {
          lappend outer_vias $box
        }
      }
    }
    set bridge_cuts 0
    foreach {from to} [list $bridge_left $gap_left $gap_right $bridge_right] {
      for {set left $from} {$left + $bridge_via_width <= $to} {incr left [expr {$bridge_via_width + $top_via_gap}]} {
        set right [expr {$left + $bridge_via_width}]
        set taken 0
        foreach via $outer_vias {
          if {[overlaps $via [expr {$left - $top_via_gap}] $bridge_bottom [expr {$right + $top_via_gap}] $bridge_top]} {
            set taken 1
          }
        }
        if {$taken} {
          continue
        }
        odb::dbSBox_create $bridge_wire $bridge_via [expr {($left + $right) / 2}] \
          [expr {($bridge_bottom + $bridge_top) / 2}] STRIPE
        incr bridge_cuts
      }
    }
    if {$bridge_cuts < 2} {
      utl::error FLW 916 "The bridge at $edge [ord::dbu_to_microns $center] um has $bridge_cuts TopVia2 arrays"
    }

    lappend opened [format "%s %.2f (%d TopVia2 arrays, %d TopMetal1 shapes cut back)" \
      $edge [ord::dbu_to_microns $center] $bridge_cuts $cut_back]
  }

  # Outer strap and its pin, drawn again in segments
  set y1 [$outer_box yMin]
  set y2 [$outer_box yMax]
  odb::dbSBox_destroy $outer_box
  foreach pin [[$block findBTerm $outer_net] getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $top_metal && [$box yMin] == $y1 && [$box yMax] == $y2} {
        odb::dbBPin_destroy $pin
        break
      }
    }
  }
  foreach segment $segments {
    lassign $segment left right
    odb::dbSBox_create $outer_wire $top_metal $left $y1 $right $y2 STRIPE
    add_pin $outer_rail $top_metal $left $y1 $right $y2
  }
}

puts "Opened the outer strap at the taps: [join $opened {, }] um"
