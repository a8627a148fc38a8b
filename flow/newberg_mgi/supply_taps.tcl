# SUPPLY TAPS
# The chip grid taps both rails on TopMetal2, three times on the north edge (at
# 1/6, 1/2 and 5/6 of the width) and twice on the south edge (at 1/4 and 3/4).
# The outermost strap on each edge belongs to one rail, so the other rail could
# not reach the edge there. At each tap the outer strap is opened, and a stub
# of the inner rail runs through the gap from its own strap to the die edge.
# The outer rail's tap lies on its strap just east of the gap.
set block [ord::get_db_block]
set top_metal [[[$block getDataBase] getTech] findLayer TopMetal2]
set die [$block getDieArea]
set die_width [expr {[$die xMax] - [$die xMin]}]
set stub_width [ord::microns_to_dbu 16.0]
# 5 um to the outer strap's ends, the spacing of wide TopMetal2 lines (TM2.bR)
set clearance [ord::microns_to_dbu 5.0]
set tap_offset [ord::microns_to_dbu 30.0]

proc snap {value} {
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  expr {int(round(double($value) / $grid)) * $grid}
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
    set inner_pin [odb::dbBPin_create [$block findBTerm $inner_net]]
    odb::dbBox_create $inner_pin $top_metal $x1 $y1 $x2 $y2
    $inner_pin setPlacementStatus FIRM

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

    lappend opened [format "%s %.2f" $edge [ord::dbu_to_microns $center]]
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
    set pin [odb::dbBPin_create [$block findBTerm $outer_net]]
    odb::dbBox_create $pin $top_metal $left $y1 $right $y2
    $pin setPlacementStatus FIRM
  }
}

puts "Opened the outer strap at the taps: [join $opened {, }] um"
