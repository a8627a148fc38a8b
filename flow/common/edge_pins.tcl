# Ports matching the patterns, bus bits in index order, each port once
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_name $port}]]
    if {![llength $matched]} {
      utl::error FLW 901 "No port matches $pattern"
    }
    foreach name $matched {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

# Pins spread evenly along one edge of the die, centred on a point of that edge,
# at a pitch in tracks of the pin layer.
proc place_edge_pins {names edge center tracks layer} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set routing_layer [[ord::get_db_tech] findLayer $layer]
  if {$edge eq "north" || $edge eq "south"} {
    set track [ord::dbu_to_microns [$routing_layer getPitchX]]
    set size [list [ord::dbu_to_microns [$routing_layer getWidth]] 1.0]
  } else {
    set track [ord::dbu_to_microns [$routing_layer getPitchY]]
    set size [list 1.0 [ord::dbu_to_microns [$routing_layer getWidth]]]
  }
  set pitch [expr {$tracks * $track}]
  set first [expr {round(($center - ([llength $names] - 1) * $pitch / 2.0) / $track) * $track}]

  set index 0
  foreach name $names {
    set along [expr {$first + $index * $pitch}]
    switch $edge {
      north { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
      south { set location [list $along [ord::dbu_to_microns [$die yMin]]] }
      east { set location [list [ord::dbu_to_microns [$die xMax]] $along] }
      west { set location [list [ord::dbu_to_microns [$die xMin]] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}
