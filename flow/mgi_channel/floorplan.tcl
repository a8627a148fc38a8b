source $::env(PROJECT_ROOT)/flow/common/edge_pins.tcl

# AREA
# ABC buffers are removed before the outline is sized, so that the utilization
# counts the cells that will be placed. The scan flops are already in.
remove_buffers
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The core area gives the target utilization. Its shape makes the top about
# 2.5:1 with four partitions in a row beside the planned strip, band and
# channels, but never narrower than the reflection and fading SRAMs side by side
# with both halos and a 40 um channel between them.
set site_width 0.48
set row_height 3.78
set margin_x [expr {5 * $site_width}]
set margin_y $row_height
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set utilization [expr {$::env(UTILIZATION_TARGET) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]

set ratio $::env(TOP_ASPECT_RATIO)
set rest_height [expr {$::env(BAND_HEIGHT) + $::env(PLANNED_STRIP_HEIGHT) + 4 * $margin_y}]
set slope [expr {$ratio / 4.0}]
set offset [expr {($ratio * $rest_height - 3 * $::env(CHANNEL_WIDTH) - 10 * $margin_x) / 4.0}]
set core_height [expr {(-$offset + sqrt($offset * $offset + 4 * $slope * $core_area)) / (2 * $slope)}]
set single [[ord::get_db] findMaster RM_IHPSG13_1P_256x32_c2_bm_bist]
set narrowest [expr {2 * [ord::dbu_to_microns [$single getWidth]] + 2 * $halo_x + 40.0}]
set core_width [expr {max($narrowest, $core_area / $core_height)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
puts [format "Derived core %.2f x %.2f um" $core_width $core_height]
lassign $::env(PARTITION_CORE) core_width core_height

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "Outline %.2f x %.2f um: cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $die_width $die_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
source $::env(MAKE_TRACKS)

# PINS
# Target samples enter at the centre of the south edge, above the input band.
set center [expr {$die_width / 2.0}]
place_edge_pins [port_names {tgt_valid tgt_i[*] tgt_q[*]}] south $center 8 Metal4

# North edge: clock and reset at the centre, and every other pin within the
# western 240 um, configuration, BIST and scan first, then the channel outputs.
# At the top, the partitions east of the first one are placed upright and the
# first one mirrored, so that no partition's pins lie under a scenario bank,
# where the strip is only 100 um high.
set control_pins [port_names {cfg_sel cfg_write cfg_addr[*] cfg_wdata[*] cfg_ack cfg_rdata[*] cfg_apply cfg_restart
  mbist_hold mbist_en mbist_men mbist_wen mbist_ren mbist_addr[*] mbist_data mbist_checker mbist_clear mbist_fail[*]
  test_mode scan_en scan_in[*] scan_out[*]}]
set output_pins [port_names {chout_valid chout_sum_i[*] chout_sum_q[*] chout_az_i[*] chout_az_q[*] chout_el_i[*] chout_el_q[*]}]
set pitch 2
set gap 16.0
set span_control [expr {([llength $control_pins] - 1) * $pitch * $site_width}]
set span_output [expr {([llength $output_pins] - 1) * $pitch * $site_width}]
set first [expr {$margin_x + 20.0}]
place_edge_pins [port_names {clk rst_n}] north $center 20 Metal4
place_edge_pins $control_pins north [expr {$first + $span_control / 2.0}] $pitch Metal4
place_edge_pins $output_pins north [expr {$first + $span_control + $gap + $span_output / 2.0}] $pitch Metal4
