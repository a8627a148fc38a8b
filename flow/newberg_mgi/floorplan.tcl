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

# East edge, along the strip. The AXI pins lie below scenario bank 1, two
# tracks apart, so that their wires run west under the bank straight to the
# host interface; with them beside the bank (newberg_mgi_eco_17) the AXI nets
# had to come down the 40 um between the bank and the edge, and 114 of the
# 178 markers of the ECO's detailed route were AXI nets shorted against the
# bank and the supply there. The JTAG and scan pins follow above them, beside
# the bank. Each group is listed from north to south.
set bank_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set bank_bottom [expr {$margin_y + $core_height - [ord::dbu_to_microns [$bank_master getHeight]]}]
set strip_bottom [expr {$margin_y + $band + $partition_height}]
set pin_track [ord::dbu_to_microns [[[ord::get_db_tech] findLayer Metal3] getPitchY]]
set axi_pins [port_names {axi_clk axi_aresetn axi_aw* axi_w* axi_b* axi_ar* axi_r*}]
set axi_span [expr {([llength $axi_pins] - 1) * 2 * $pin_track}]
if {$axi_span > $bank_bottom - $strip_bottom - 2.0} {
  utl::error FLW 911 [format "%d AXI pins need %.1f um, and the east edge below bank 1 has %.1f um" \
    [llength $axi_pins] $axi_span [expr {$bank_bottom - $strip_bottom}]]
}
place_edge_pins [lreverse $axi_pins] east [expr {($strip_bottom + $bank_bottom) / 2.0}] 2 Metal3
set test_pins [port_names {jtag_tck jtag_tms jtag_tdi jtag_trst_n jtag_tdo jtag_tdo_en test_mode scan_en
  scan_in[*] scan_out[*]}]
set test_span [expr {([llength $test_pins] - 1) * 3 * $pin_track}]
place_edge_pins [lreverse $test_pins] east [expr {$bank_bottom + 3.0 + $test_span / 2.0}] 3 Metal3
