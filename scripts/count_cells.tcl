read_db $::env(ODB)
# CELLS BY UNIT
# ABC's buffers, which the floorplan removes, and the ties are counted apart.
set counts {}
set areas {}
set buffers 0
set ties 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match sg13g2_buf_* $name]} {
    incr buffers
    continue
  }
  if {[string match sg13g2_tie* $name]} {
    incr ties
    continue
  }
  set path [split [$inst getName] /]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
  if {[$master isBlock]} {
    set unit "$unit (macro)"
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict incr counts $unit
  if {![dict exists $areas $unit]} {
    dict set areas $unit 0.0
  }
  dict set areas $unit [expr {[dict get $areas $unit] + $area}]
}
set total 0
set total_area 0.0
foreach unit [lsort [dict keys $counts]] {
  puts [format "%-28s %7d cells %10.0f um2" $unit [dict get $counts $unit] [dict get $areas $unit]]
  if {![string match "* (macro)" $unit]} {
    incr total [dict get $counts $unit]
    set total_area [expr {$total_area + [dict get $areas $unit]}]
  }
}
puts [format "%-28s %7d cells %10.0f um2, besides %d buffers and %d ties" "logic" $total $total_area $buffers $ties]
