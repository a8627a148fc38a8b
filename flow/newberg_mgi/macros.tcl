source $::env(PROJECT_ROOT)/flow/common/macros.tcl

set core [[ord::get_db_block] getCoreArea]
set core_x1 [ord::dbu_to_microns [$core xMin]]
set core_y1 [ord::dbu_to_microns [$core yMin]]
set core_x2 [ord::dbu_to_microns [$core xMax]]
set core_y2 [ord::dbu_to_microns [$core yMax]]

# PARTITIONS
# One row along the south edge, above the band of target input buffers, with
# 30 um channels between them. u_ch0 is at the west end. Each partition has its
# pins in the western part of its north edge. u_ch0 and u_ch1 are mirrored, so
# that u_ch0's pins come out from under scenario bank 0 and u_ch1's meet u_ch2's
# at the centre, where the combiner sits, and u_ch3's pins lie west of bank 1.
# Under a bank the strip is only 100 um high, too little for a partition's 207
# wires beside the through traffic.
set partitions [macros_of mgi_channel]
if {[llength $partitions] != 4} {
  utl::error FLW 910 "Expected four mgi_channel instances, found [llength $partitions]"
}
set site_width 0.48
set channel [expr {floor($::env(CHANNEL_WIDTH) / $site_width) * $site_width}]
set band [expr {ceil($::env(BAND_HEIGHT) / 3.78) * 3.78}]
set partition_width [ord::dbu_to_microns [[[lindex $partitions 0] getMaster] getWidth]]
set index 0
foreach inst $partitions {
  set orientation [expr {$index < 2 ? "MY" : "R0"}]
  place_fixed $inst [expr {$core_x1 + $index * ($partition_width + $channel)}] [expr {$core_y1 + $band}] $orientation
  incr index
}

# SCENARIO BANKS
# Along the north edge, bank 0 at the west end and bank 1 at the east end, with
# their pins facing south into the strip's logic.
set bank0 [macro_in RM_IHPSG13_1P_256x64_c2_bm_bist u_scen_ram0]
set bank1 [macro_in RM_IHPSG13_1P_256x64_c2_bm_bist u_scen_ram1]
set bank_width [ord::dbu_to_microns [[$bank0 getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[$bank0 getMaster] getHeight]]
place_fixed $bank0 $core_x1 [expr {$core_y2 - $bank_height}] R0
# Bank 1 keeps 40 um from the east edge. Flush with it, the AXI pins beside
# the bank could leave only along its Metal5 straps, and detailed routing left
# 590 shorts there.
place_fixed $bank1 [expr {$core_x2 - $bank_width - 40.0}] [expr {$core_y2 - $bank_height}] R0

# CHANNELS AND BAND
# The top's own logic belongs in the strip. Hard placement blockages cover the
# channels and the band under the partitions, except a window under each
# partition's target pins, where the target input buffers sit.
set block [ord::get_db_block]
set band_top [expr {$core_y1 + $band}]
set partition_top [expr {$band_top + [ord::dbu_to_microns [[[lindex $partitions 0] getMaster] getHeight]]}]
set window 160.0
set blocked_x $core_x1
foreach inst $partitions {
  lassign [$inst getLocation] left
  set left [ord::dbu_to_microns $left]
  set center [expr {$left + $partition_width / 2.0}]
  lappend band_pieces [list $blocked_x [expr {$center - $window / 2.0}]]
  set blocked_x [expr {$center + $window / 2.0}]
  if {$left > $core_x1} {
    lappend channels [list [expr {$left - $channel}] $left]
  }
}
lappend band_pieces [list $blocked_x $core_x2]
foreach piece $band_pieces {
  lassign $piece x1 x2
  odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $core_y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $band_top]
}
foreach piece $channels {
  lassign $piece x1 x2
  odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $band_top] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $partition_top]
}

# UNDER THE BANKS
# Under a bank the strip is only 100 um high, and the wires that pass under it
# need most of its tracks, so cells there are held to a quarter of the area.
foreach bank [list $bank0 $bank1] {
  set box [$bank getBBox]
  set blockage [odb::dbBlockage_create $block [$box xMin] [ord::microns_to_dbu $partition_top] \
    [$box xMax] [$box yMin]]
  $blockage setMaxDensity 25
}
