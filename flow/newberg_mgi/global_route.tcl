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

# LEGALIZATION AFTER THE REPAIRS
# In the clean build at commit d669c21 the global-route stage's timing repair
# sized 112 cells up and put in 3 hold cells, and the detailed placement after
# it then moved all 31,404 cells of the strip (145,589 um in all, up to
# 189 um, wire length +6%), which took setup on the routed estimate from
# -0.756 to -3.55 ns. In this stage every detailed placement therefore moves
# only the cells that changed since the one before, as the ECO's does, and
# the cells that it locks for it are free again afterwards. The ECO sources
# this hook too (ECO_SOURCE is set there) and keeps its own legalization.
if {![info exists ::env(ECO_SOURCE)]} {
  proc placed_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
  }
  set ::route_placed_cells [placed_cells]
  rename detailed_placement flow_detailed_placement
  proc detailed_placement {args} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::route_placed_cells $name]
          && [dict get $::route_placed_cells $name]
             eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    puts "Detailed placement of the changed cells only: [llength $locked] unchanged cells locked"
    flow_detailed_placement {*}$args
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set ::route_placed_cells [placed_cells]
  }
}
