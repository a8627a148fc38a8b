# SLACK
proc report_slack {when} {
  foreach corner $::env(CORNERS) {
    puts [format "ECO %s %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $when $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  puts [format "ECO %s: %d setup and %d hold violators, %d slew and %d capacitance violations" $when \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# CELLS AND NETS
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc net_states {} {
  set states [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set states [$net getName] [net_pins $net]
    }
  }
  return $states
}

# Every net on a changed cell, and every net whose pins changed, loses its
# wire, so that detailed routing connects it again from the new guides.
proc unwire_changed {cells_before pins_before} {
  set block [ord::get_db_block]
  set touched [dict create]
  set changed_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
      continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
      dict set touched $name $net
    }
  }

  set unwired 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
  puts "ECO changed $changed_cells cells and removed the wires of $unwired of [dict size $touched] touched nets"
}

# Only new and resized cells may move in legalization, so that the routing of
# their neighbours stands.
proc place_new_cells {cells_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# DETAILED ROUTE
proc eco_route_args {report} {
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  # A level can end the ECO's detailed route after another number of passes
  # than its base route.
  if {[env_var_exists_and_non_empty ECO_DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(ECO_DETAILED_ROUTE_END_ITERATION)
  } else {
    append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  }
  # The markers of every pass are written, because the log names no worker,
  # and a pass that stalls can only be placed by the markers that it started
  # from.
  lappend route_args -output_drc $::env(REPORTS_DIR)/$report -drc_report_iter_step 1 -verbose 1
  return $route_args
}
