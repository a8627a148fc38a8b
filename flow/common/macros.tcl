# Macro instances of one master, sorted by name. A master is the only thing
# that is trusted to tell macros apart, so paths are never hard-coded.
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# The one macro of a master whose path holds the given wrapper instance
proc macro_in {master_name wrapper} {
  set found [lsearch -all -inline -glob [lmap inst [macros_of $master_name] {$inst getName}] "*$wrapper/*"]
  if {[llength $found] != 1} {
    utl::error FLW 902 "Expected one $master_name inside $wrapper, found [llength $found]"
  }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}

# Places a macro with its lower left corner on the track grid, never past the
# point given, and fixes it
proc place_fixed {inst x y orientation} {
  set x [expr {floor($x / 0.48 + 1e-6) * 0.48}]
  set y [expr {floor($y / 0.42 + 1e-6) * 0.42}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
