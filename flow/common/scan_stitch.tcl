source $::env(PROJECT_ROOT)/flow/common/scan.tcl

# ORDER
# Flops are taken row band by row band from the north edge, alternately west to
# east and east to west, so that each link of a chain is short.
set block [ord::get_db_block]
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
set band 40.0
set keyed {}
dict for {inst clock} [scan_flops] {
  lassign [$inst getLocation] x y
  set row [expr {int(($die_top - [ord::dbu_to_microns $y]) / $band)}]
  set along [ord::dbu_to_microns $x]
  if {$row % 2} {
    set along [expr {-$along}]
  }
  dict lappend keyed $clock [list $row $along $inst]
}

# CHAINS
# Each clock's flops are cut into equal runs, one for each chain that the clock
# owns, and every run is linked between its scan input and the gate in front
# of its scan output.
set chain_clocks $::env(SCAN_CLOCKS)
set link 0
foreach clock [lsort -unique $chain_clocks] {
  if {![dict exists $keyed $clock]} {
    utl::error FLW 906 "No scan flop on clock $clock"
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -real -index 1 [dict get $keyed $clock]]] {lindex $entry 2}]
  set chains [lsearch -all $chain_clocks $clock]
  set count [llength $ordered]
  set part 0
  foreach index $chains {
    set first [expr {$part * $count / [llength $chains]}]
    set last [expr {($part + 1) * $count / [llength $chains] - 1}]
    set hook [chain_hook $index]
    set upstream [$hook getNet]
    foreach inst [lrange $ordered $first $last] {
      set scan_in [$inst findITerm SCD]
      $scan_in disconnect
      $scan_in connect $upstream
      set q [$inst findITerm Q]
      set upstream [$q getNet]
      if {$upstream eq "NULL"} {
        set upstream [odb::dbNet_create $block "scan_link_[incr link]"]
        $q connect $upstream
      }
    }
    $hook disconnect
    $hook connect $upstream
    puts "Scan chain $index on $clock: [expr {$last - $first + 1}] flops"
    incr part
  }
}
