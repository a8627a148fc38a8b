read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [expr {[$die xMax] - [$die xMin]}]]

foreach net {VDD VSS} {
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend straps [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
      }
    }
  }
  if {![llength $straps]} {
    error "$net has no TopMetal2 strap"
  }
  # North taps at 1/6, 1/2 and 5/6 of the width, south taps at 1/4 and 3/4
  set straps [lsort -integer -index 0 $straps]
  set points {}
  foreach {strap fractions} [list [lindex $straps end] {0.1667 0.5 0.8333} [lindex $straps 0] {0.25 0.75}] {
    lassign $strap y x1 x2
    foreach fraction $fractions {
      set x [expr {[ord::dbu_to_microns [$die xMin]] + $fraction * $width}]
      if {$x < [ord::dbu_to_microns $x1] || $x > [ord::dbu_to_microns $x2]} {
        error "$net tap at $x um is off its strap"
      }
      lappend points [format {["TopMetal2", %.2f, %.2f]} $x [ord::dbu_to_microns $y]]
    }
  }
  puts "sources.$net = \[[join $points {, }]\]"
}
