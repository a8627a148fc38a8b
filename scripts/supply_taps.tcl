read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set offset [ord::microns_to_dbu 30.0]
set inset [ord::microns_to_dbu 5.0]

# TopMetal2 shapes of both rails
set shapes {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend shapes [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# The outermost shape at x on an edge
proc outermost {shapes x edge} {
  set best {}
  foreach shape $shapes {
    lassign $shape net x1 y1 x2 y2
    if {$x < $x1 || $x > $x2} {
      continue
    }
    if {$best eq ""} {
      set best $shape
    } elseif {$edge eq "north" && $y2 > [lindex $best 4]} {
      set best $shape
    } elseif {$edge eq "south" && $y1 < [lindex $best 2]} {
      set best $shape
    }
  }
  return $best
}

# North taps at 1/6, 1/2 and 5/6 of the width, south taps at 1/4 and 3/4.
# Each tap pairs a point at its position with one 30 um east of it. Both rails
# must own one of the two, with a shape that reaches the die edge, since the
# chip grid comes in from outside the die on TopMetal2. Each source lies 5 um
# inside the edge.
set points [dict create VDD {} VSS {}]
set faults 0
foreach {edge fractions} {north {0.1666667 0.5 0.8333333} south {0.25 0.75}} {
  foreach fraction $fractions {
    set center [expr {int(round(([$die xMin] + $fraction * $width) / $grid)) * $grid}]
    set owners {}
    foreach x [list $center [expr {$center + $offset}]] {
      set shape [outermost $shapes $x $edge]
      if {$shape eq ""} {
        puts "FAIL no TopMetal2 shape at x [ord::dbu_to_microns $x] um on the $edge edge"
        incr faults
        continue
      }
      lassign $shape net x1 y1 x2 y2
      set short [expr {$edge eq "north" ? [$die yMax] - $y2 : $y1 - [$die yMin]}]
      if {$short > 0} {
        puts [format "FAIL %s at x %.2f um on the %s edge stops %.2f um short of the die edge" \
          $net [ord::dbu_to_microns $x] $edge [ord::dbu_to_microns $short]]
        incr faults
        continue
      }
      set y [expr {$edge eq "north" ? [$die yMax] - $inset : [$die yMin] + $inset}]
      lappend owners $net
      dict lappend points $net [format {["TopMetal2", %.2f, %.2f]} \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    if {[lsort $owners] ne {VDD VSS}} {
      puts "FAIL the $edge tap at [ord::dbu_to_microns $center] um reaches the edge with [lsort -unique $owners] only"
      incr faults
    }
  }
}
if {$faults > 0} {
  puts "supply taps: FAILED, $faults faults"
  exit 1
}
foreach net {VDD VSS} {
  puts "sources.$net = \[[join [dict get $points $net] {, }]\]"
}
puts "supply taps: passed"
