source $::env(PROJECT_ROOT)/flow/common/macros.tcl

set core [[ord::get_db_block] getCoreArea]
set core_x1 [ord::dbu_to_microns [$core xMin]]
set core_y1 [ord::dbu_to_microns [$core yMin]]
set core_x2 [ord::dbu_to_microns [$core xMax]]
set core_y2 [ord::dbu_to_microns [$core yMax]]
set delay_ram [macro_in RM_IHPSG13_2P_256x32_c2_bm_bist u_delay_ram]
set refl_ram [macro_in RM_IHPSG13_1P_256x32_c2_bm_bist u_refl_ram]
set fade_ram [macro_in RM_IHPSG13_1P_256x32_c2_bm_bist u_fade_ram]
set delay_height [ord::dbu_to_microns [[$delay_ram getMaster] getHeight]]
set delay_width [ord::dbu_to_microns [[$delay_ram getMaster] getWidth]]
set single_height [ord::dbu_to_microns [[$refl_ram getMaster] getHeight]]

# BANDS
# Rows left over by the macros are divided from south to north: input band,
# image multiplier band, monopulse band.
set free_height [expr {$core_y2 - $core_y1 - $delay_height - $single_height}]
set input_band [expr {0.16 * $free_height}]
set monopulse_band [expr {0.30 * $free_height}]

# DELAY LINE
# Mirrored about the x axis, so that its pins face north into the image band
set delay_x [expr {($core_x1 + $core_x2 - $delay_width) / 2.0}]
place_fixed $delay_ram $delay_x [expr {$core_y1 + $input_band}] MX

# REFLECTION AND FADING TABLES
# Side by side they left a 217 um gap for every wire between the image and
# monopulse bands. Staggered west and east, 20 um apart in height, they still
# left a 220 um throat where the two passages overlap, and global routing
# overflowed there by 1,394 gcell edges. Stacked at the west edge they leave
# the whole east side, 650 um, as one passage. The fading table faces south into
# the image band, where its taps are. The reflection table is mirrored to face
# north, towards the configuration pins, which are its only other client.
set table_y [expr {$core_y2 - $monopulse_band - $single_height}]
set halo [lindex $::env(MACRO_PLACE_HALO) 1]
place_fixed $refl_ram $core_x1 $table_y MX
place_fixed $fade_ram $core_x1 [expr {$table_y - $single_height - $halo}] R0
