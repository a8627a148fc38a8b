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
  if {[$inst getOrient] ne "R0"} {
    utl::error FLW 911 "Partition [$inst getName] is not upright"
  }
  lassign [$inst getLocation] x y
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
        odb::dbSBox_create $wire $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] STRIPE
        incr redrawn
      }
    }
  }
}
puts "Redrew $redrawn partition straps on TopMetal1"
