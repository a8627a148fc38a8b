# The strip is 219 um high and 4.4 mm long, so nearly every long wire of the top
# runs east-west on Metal3 and Metal5, while Metal2 and Metal4 stay idle. With
# 0.2 on Metal3 and 0.1 above, the global route overflowed about 1,100 gcell
# edges and sent nets through gcells inside the partitions, which have no
# track, and the detailed router left shorts against them. The top therefore
# keeps almost no spare capacity on the strip's layers.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4-Metal5 0.05
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# PARTITION EDGE DIODES
# The partition's abstract carries no antenna values, so a top wire into a
# partition input, or from a partition output to a top gate, can break the
# antenna rule in the merged GDS while the router's own check passes. Each
# such pin therefore gets a diode beside it before the first global route. The
# ECO sources this hook again and finds the diodes in place.
set block [ord::get_db_block]
set diodes_placed 0
foreach inst [$block getInsts] {
  if {[string match edge_diode_* [$inst getName]]} {
    incr diodes_placed
  }
}
if {$diodes_placed == 0} {
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set diode_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mgi_channel"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend diode_pins $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend diode_pins $load
          }
        }
      }
    }
  }

  # Pins of one net within 30 um of each other share a diode.
  set reach [ord::microns_to_dbu 30]
  set diodes 0
  foreach iterm $diode_pins {
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set guarded 0
    foreach pin [$net getITerms] {
      if {[string match edge_diode_* [[$pin getInst] getName]]} {
        lassign [[$pin getInst] getLocation] diode_x diode_y
        if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
          set guarded 1
        }
      }
    }
    if {$guarded} {
      continue
    }
    set diode [odb::dbInst_create $block $diode_master edge_diode_$diodes]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
  puts "Placed $diodes diodes at the partitions' edges"
  global_connect
  detailed_placement
  check_placement -verbose
} else {
  puts "The partitions' edges hold $diodes_placed diodes already"
}
