# Writes the floorplan with the outer rail's stubs on the north edge taken
# back to the strap, so that VSS stops short of the die edge at its taps
read_db $::env(ODB)
set block [ord::get_db_block]
set top [[$block getDieArea] yMax]
set shortened 0
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2" || [$box yMax] != $top} {
      continue
    }
    set layer [$box getTechLayer]
    lassign [list [$box xMin] [$box yMin] [$box xMax]] x1 y1 x2
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 [expr {$top - [ord::microns_to_dbu 2.0]}] STRIPE
    incr shortened
  }
}
if {$shortened != 3} {
  error "shortened $shortened VSS stubs on the north edge, where the grid has 3"
}
write_db $::env(OUT)
