# LONG NETS AND LOADS
# The tree builder moves each clock gate to its registers, and the nets into
# the correction unit's and the combiner's gate enables then run 0.7 and 0.9 mm
# from a single gate, with up to 4 ns of slew on the extraction. The placement
# estimate reads them well under their limits, so repair_design leaves them,
# and some register outputs and SRAM data outputs drive 10% over their load
# limits. Each driver over its limit on the extracted parasitics is sized up
# while a stronger cell of its kind exists, and otherwise gets a buffer beside
# its pin that takes over the whole net.
proc violating_drivers {} {
  set drivers [dict create]
  foreach check {-max_slew -max_capacitance} {
    sta::redirect_string_begin
    report_check_types $check -violators
    set report [sta::redirect_string_end]
    foreach line [split $report "\n"] {
      if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        continue
      }
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin] != 1} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] != 1 || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        continue
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] == 1} {
        dict set drivers [get_full_name $driver] $net
      }
    }
  }
  return $drivers
}

set sized 0
set buffered 0
set load_buffer 0
dict for {driver_name net} [violating_drivers] {
  set driver [get_pins $driver_name]
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {[regexp {^(sg13g2_\w+_)([0-9]+)$} $master -> stem drive]} {
    set stronger $stem[expr {$drive * 2}]
    if {[llength [get_lib_cells -quiet */$stronger]] > 0 && [replace_cell [get_full_name $cell] $stronger]} {
      puts "ECO sized [get_full_name $cell] up to $stronger for its load"
      incr sized
      continue
    }
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found pin_x pin_y
  set location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]]
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location $location \
    -buffer_name load_buffer -net_name load_buffered
  puts "ECO buffered [get_full_name $net] beside $driver_name"
  incr buffered
}
puts "ECO sized $sized drivers and buffered $buffered nets over their limits"

# FULL ROUTE
# At the top the incremental route of the ECO left 35 to 71 shorts at the
# pins of one partition after 20 passes, with the nets named by the markers
# routed again. The full route of the same layout ended clean after 5 passes,
# so the ECO routes every signal net again, globally and in detail.
set ::eco_full_route 1

# With the flow's layer adjustments the ECO's full global route overflowed
# 1,361 gcell edges in the strip, and sent four nets through 102 gcells inside
# u_ch1, where the partition leaves no track. The detailed router left 16
# shorts against the partition on one of them (chout_data[126]). On the layout
# before the ECO, 0.1 on Metal3 and 0.05 above took the overflow from 1,276
# gcell edges to 35, and the congested gcells inside a partition from 62 to
# none. No spare capacity at all took it to 2, but the detailed route then
# still had 149 markers after 14 passes and two hours.
set ::eco_route_adjustments {Metal3 0.1 Metal4-Metal5 0.05}

# Antennas are repaired on the full route's global route. Another repair, or
# a reroute of the nets at markers, would need a second detailed route of the
# whole level, which started again from 12,575 markers and stalled in its
# seventh pass, so the top takes neither. The antennas that remain are left to
# sign-off's antenna check.
set ::eco_antenna_rounds 0
set ::eco_marker_rounds 0
