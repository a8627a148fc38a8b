# Rows stop at every macro. Each SRAM also gets a hard placement blockage over
# its halo, so that no cell lands in its keep-out. Partitions need none, because
# the channels between them hold only buffers.
cut_rows
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - [ord::microns_to_dbu $halo_x])}] \
    [expr {max([$core yMin], [$box yMin] - [ord::microns_to_dbu $halo_y])}] \
    [expr {min([$core xMax], [$box xMax] + [ord::microns_to_dbu $halo_x])}] \
    [expr {min([$core yMax], [$box yMax] + [ord::microns_to_dbu $halo_y])}]
  puts "Keep-out around [$inst getName]"
}
