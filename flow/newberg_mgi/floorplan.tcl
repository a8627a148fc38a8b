source $::env(PROJECT_ROOT)/flow/common/edge_pins.tcl

# AREA
# ABC buffers are removed before the outline is sized, so that the utilization
# counts the cells that will be placed. The scan flops are already in.
remove_buffers
set block [ord::get_db_block]
set partition [[ord::get_db] findMaster mgi_channel]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {$master eq $partition} {
    continue
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The four partitions sit in one row with 30 um channels, above a band for the
# target input buffers. The strip above them holds the top's own logic and SRAMs
# at the target utilization, so its height follows from their area.
set site_width 0.48
set row_height 3.78
set channel [expr {floor($::env(CHANNEL_WIDTH) / $site_width) * $site_width}]
set band [expr {ceil($::env(BAND_HEIGHT) / $row_height) * $row_height}]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]
set core_width [expr {4 * $partition_width + 3 * $channel}]
set utilization [expr {$::env(UTILIZATION_TARGET) / 100.0}]
set strip [expr {($cell_area + $macro_area) / $utilization / $core_width}]
set strip [expr {ceil($strip / $row_height) * $row_height}]
puts [format "Derived strip %.2f um" $strip]
set strip $::env(STRIP_HEIGHT)
set core_height [expr {$band + $partition_height + $strip}]

set margin_x [expr {5 * $site_width}]
set margin_y $row_height
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "Outline %.2f x %.2f um (%.2f:1), strip %.2f um: cells %.0f um2, SRAMs %.0f um2, strip utilization %.1f%%" \
  $die_width $die_height [expr {$die_width / $die_height}] $strip $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $strip)}]]

foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
source $::env(MAKE_TRACKS)

# PINS
# Each target stream enters under its partition, at that partition's own pins.
for {set index 0} {$index < 4} {incr index} {
  set center [expr {$margin_x + $index * ($partition_width + $channel) + $partition_width / 2.0}]
  place_edge_pins [port_names [list tgt${index}_valid tgt${index}_i\[*\] tgt${index}_q\[*\]]] south $center 8 Metal4
}

# North edge: the outputs at the centre, under which the adder trees and the
# output registers sit, with clock and reset in their middle.
set center [expr {$die_width / 2.0}]
set outputs [port_names {out_valid out_sum_i[*] out_sum_q[*] out_az_i[*] out_az_q[*] out_el_i[*] out_el_q[*]}]
set half [expr {[llength $outputs] / 2}]
place_edge_pins [concat [lrange $outputs 0 [expr {$half - 1}]] [port_names {clk rst_n}] [lrange $outputs $half end]] \
  north $center 8 Metal4

# East edge, along the strip, from north to south: AXI, then JTAG and scan,
# beside the host interface, the TAP and the BIST controller.
set east_pins [port_names {axi_clk axi_aresetn axi_aw* axi_w* axi_b* axi_ar* axi_r*
  jtag_tck jtag_tms jtag_tdi jtag_trst_n jtag_tdo jtag_tdo_en test_mode scan_en scan_in[*] scan_out[*]}]
set tracks [expr {max(2, min(4, int(($strip - 20.0) / ([llength $east_pins] * 0.42))))}]
set span [expr {([llength $east_pins] - 1) * $tracks * 0.42}]
place_edge_pins [lreverse $east_pins] east [expr {$margin_y + $core_height - 10.0 - $span / 2.0}] $tracks Metal3
