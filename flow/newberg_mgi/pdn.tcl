# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 runs east-west across the whole die and carries the chip grid's
# supply taps. Its straps are 16 um wide and keep 8 and 11.19 um apart, above
# the 5 um that TM2.bR asks of wide lines running side by side, and cover 62.5%
# of the layer against its density limit of 70%. The first VSS strap lies on
# the core's south edge, and the last strap of each rail lies whole inside its
# north edge, since pdngen drops a strap that crosses the core boundary and a
# supply tap would then lie on no wire. The pitch of 51.19 um also makes the
# first VDD strap overlap the band's TopMetal1 and the partitions' VDD pins at
# their south ends, and the 31st VSS strap the strip's TopMetal1 and the
# partitions' VSS pins at their north ends, by 2 um or more each. Without that
# the partitions' VSS reached the strip only through the channels, and drop
# analysis read 1.19% on VSS against 0.91% on VDD.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal2 -width 16.0 -spacing 8.0 -pitch 51.19 -offset 8.0

# TopMetal1 runs north-south in the strip and the channels, and pdngen cuts it
# at the partitions. Its pitch divides the partition period, so that a VDD and
# a VSS strap fall inside every channel, 5 um either side of its centre.
set block [ord::get_db_block]
set partitions [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mgi_channel"} continue
  set inst
}]
set lefts [lsort -integer [lmap inst $partitions {lindex [$inst getLocation] 0}]]
set period [ord::dbu_to_microns [expr {[lindex $lefts 1] - [lindex $lefts 0]}]]
set pitch [expr {round($period / round($period / 50.0) * 200.0) / 200.0}]
set partition_width [ord::dbu_to_microns [[[lindex $partitions 0] getMaster] getWidth]]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set channel_center [expr {[ord::dbu_to_microns [lindex $lefts 0]] + ($period + $partition_width) / 2.0}]
set offset [expr {fmod($channel_center - 9.0 - $core_x, $pitch)}]
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 10.0 -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# Each partition's supply pins are its TopMetal1 straps, reached from TopMetal2.
define_pdn_grid -name partition -macro -cells mgi_channel -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# SCENARIO BANKS
# The SRAM supply pins run north-south on Metal4, so Metal5 straps cross them
# and carry the current up to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -spacing 5.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
