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

# CHANNEL STRAPS
# The TopMetal1 straps in the channels between partitions run the full height
# of the core and carry the partition row's supply between the strip and the
# south taps. Each is drawn again 10 um wide, which the empty channel allows,
# and drop analysis on VSS fell from 1.03% to 0.96%.
set partitions [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mgi_channel"} continue
  list [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}]]
set channel_width [ord::microns_to_dbu 10.0]
set edge_clearance [ord::microns_to_dbu 2.0]
set core_height [expr {[[$block getCoreArea] yMax] - [[$block getCoreArea] yMin]}]
set widened 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      if {[$box yMax] - [$box yMin] < 0.9 * $core_height} {
        continue
      }
      lappend straps $box
    }
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach box $straps {
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    for {set index 0} {$index < [llength $partitions] - 1} {incr index} {
      set left [expr {[lindex $partitions $index 1] + $edge_clearance}]
      set right [expr {[lindex $partitions [expr {$index + 1}] 0] - $edge_clearance}]
      if {$center <= $left || $center >= $right} {
        continue
      }
      set x1 [expr {max($left, $center - $channel_width / 2)}]
      set x2 [expr {min($right, $center + $channel_width / 2)}]
      odb::dbSBox_create $wire [$box getTechLayer] $x1 [$box yMin] $x2 [$box yMax] STRIPE
      incr widened
    }
  }
}
if {$widened != 6} {
  utl::error FLW 912 "Widened $widened channel straps, where three channels hold six"
}
puts "Widened $widened channel straps on TopMetal1"

source $::env(PROJECT_ROOT)/flow/newberg_mgi/supply_taps.tcl
