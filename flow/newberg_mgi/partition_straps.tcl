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

# PIN EXTENSIONS
# A partition pin whose end no strap of its own rail crosses is extended on
# TopMetal1 to the nearest such strap beyond the end. The partitions' VSS pins
# stop short of the south edge's VSS strap, so the south taps fed them only
# through the channels, and drop analysis read 1.27% on VSS against 0.97% on
# VDD. The partition's view blocks Metal1 to Metal5 only. An extension that
# would pass within 5 um of TopMetal1 that it does not overlap is left out.
set top_metal [[ord::get_db_tech] findLayer TopMetal2]
set lower_metal [[ord::get_db_tech] findLayer TopMetal1]
set clearance [ord::microns_to_dbu 5.0]
set end_reach [ord::microns_to_dbu 16.0]
set extended 0
set blocked 0
set shared_vias 0
# TopVia2 space (TV2.b)
set via_clearance [ord::microns_to_dbu 1.06]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set other [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
  set straps {}
  set via_shapes {}
  set strap_vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [$via getTopLayer] eq $top_metal} {
          lappend via_shapes [list [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}] $via]
          lappend strap_vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      } elseif {[$box getTechLayer] eq $top_metal} {
        lappend straps [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      }
    }
  }
  set lower_shapes {}
  foreach rail [list $net $other] {
    foreach swire [$rail getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $lower_metal} {
          lappend lower_shapes [list [expr {$rail eq $net}] $box]
        }
      }
    }
  }
  set wire ""

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mgi_channel"} {
      continue
    }
    set pins {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $lower_metal && [$box xMin] >= [[$inst getBBox] xMin] \
            && [$box xMax] <= [[$inst getBBox] xMax] && [$box yMin] >= [[$inst getBBox] yMin] \
            && [$box yMax] <= [[$inst getBBox] yMax]} {
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach pin [lsort -unique $pins] {
      lassign $pin x1 y1 x2 y2
      foreach end {south north} {
        # Straps of the rail across the pin, at its end and beyond it
        set reached 0
        set target {}
        foreach strap $straps {
          lassign $strap strap_bottom strap_top strap_left strap_right
          if {$strap_left > $x1 || $strap_right < $x2} {
            continue
          }
          if {$end eq "south"} {
            if {$strap_top > $y1 && $strap_bottom < $y1 + $end_reach} {
              set reached 1
            } elseif {$strap_top <= $y1 && ($target eq "" || $strap_top > [lindex $target 1])} {
              set target $strap
            }
          } else {
            if {$strap_bottom < $y2 && $strap_top > $y2 - $end_reach} {
              set reached 1
            } elseif {$strap_bottom >= $y2 && ($target eq "" || $strap_bottom < [lindex $target 0])} {
              set target $strap
            }
          }
        }
        if {$reached || $target eq ""} {
          continue
        }
        lassign $target strap_bottom strap_top
        if {$end eq "south"} {
          set extension [list $x1 $strap_bottom $x2 $y1]
        } else {
          set extension [list $x1 $y2 $x2 $strap_top]
        }
        lassign $extension ex1 ey1 ex2 ey2
        set clear 1
        foreach item $lower_shapes {
          lassign $item own box
          if {[$box xMax] <= $ex1 - $clearance || [$box xMin] >= $ex2 + $clearance \
              || [$box yMax] <= $ey1 - $clearance || [$box yMin] >= $ey2 + $clearance} {
            continue
          }
          if {$own && [$box xMax] > $ex1 && [$box xMin] < $ex2 && [$box yMax] >= $ey1 && [$box yMin] <= $ey2} {
            continue
          }
          set clear 0
          break
        }
        if {!$clear} {
          incr blocked
          continue
        }
        set via ""
        foreach shape $via_shapes {
          if {[lindex $shape 0] == $x2 - $x1 && [lindex $shape 1] == $strap_top - $strap_bottom} {
            set via [lindex $shape 2]
            break
          }
        }
        if {$via eq ""} {
          utl::error FLW 917 "No TopVia2 of $net_name fits a partition pin on a strap"
        }
        # An empty special wire would be written to DEF as a bare ROUTED
        if {$wire eq ""} {
          set wire [odb::dbSWire_create $net ROUTED]
        }
        odb::dbSBox_create $wire $lower_metal $ex1 $ey1 $ex2 $ey2 STRIPE
        incr extended

        # Where the extension runs over a strap of TopMetal1 that already has
        # its TopVia2 array there, the two arrays would overlap and break the
        # cut width and spacing (TV2.a, TV2.b), so that array serves both.
        set shared 0
        foreach item $strap_vias {
          lassign $item vx1 vy1 vx2 vy2
          if {$vx2 > $x1 - $via_clearance && $vx1 < $x2 + $via_clearance
              && $vy2 > $strap_bottom && $vy1 < $strap_top} {
            set shared 1
            break
          }
        }
        if {$shared} {
          incr shared_vias
          continue
        }
        odb::dbSBox_create $wire $via [expr {($x1 + $x2) / 2}] [expr {($strap_bottom + $strap_top) / 2}] STRIPE
        lappend strap_vias [list $x1 $strap_bottom $x2 $strap_top]
      }
    }
  }
}
if {$extended == 0} {
  utl::error FLW 918 "No partition pin was extended to a strap of its rail"
}
puts "Extended $extended partition pins on TopMetal1 ($shared_vias on the TopVia2 array of a strap below), $blocked left out beside other TopMetal1"

source $::env(PROJECT_ROOT)/flow/newberg_mgi/supply_taps.tcl
