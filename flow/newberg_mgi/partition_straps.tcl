# PARTITION STRAPS
# TopMetal1 is drawn again over every supply pin of each partition, so that the
# top's own grid, and its drop analysis, hold the resistance of those straps.
set block [ord::get_db_block]
set redrawn 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "mgi_channel"} {
    continue
  }
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MY}} {
    utl::error FLW 911 "Partition [$inst getName] is neither upright nor mirrored about the y axis"
  }
  set x [[$inst getBBox] xMin]
  set y [[$inst getBBox] yMin]
  set width [$master getWidth]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [[$inst findITerm [$mterm getName]] getNet]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "TopMetal1"} {
          continue
        }
        if {$orientation eq "MY"} {
          set x1 [expr {$x + $width - [$box xMax]}]
          set x2 [expr {$x + $width - [$box xMin]}]
        } else {
          set x1 [expr {$x + [$box xMin]}]
          set x2 [expr {$x + [$box xMax]}]
        }
        odb::dbSBox_create $wire $layer $x1 [expr {$y + [$box yMin]}] $x2 [expr {$y + [$box yMax]}] STRIPE
        incr redrawn
      }
    }
  }
}
puts "Redrew $redrawn partition straps on TopMetal1"
