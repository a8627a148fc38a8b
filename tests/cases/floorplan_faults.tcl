set source [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/results/ihp-sg13g2/mgi_channel/base/3_place.odb"}]
read_db $source
set block [ord::get_db_block]

# DELAY SRAM UPRIGHT, PINS AWAY FROM THE IMAGE BAND
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}

# TARGET PIN ON THE NORTH EDGE
set pin [lindex [[$block findBTerm tgt_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set top [[$block getDieArea] yMax]
set layer [$box getTechLayer]
set x [$box xMin]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x [expr {$top - $height}] [expr {$x + $width}] $top

# SCAN CHAIN CUT
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    [$inst findITerm SCD] disconnect
    break
  }
}

# CELL OFF ITS SUPPLY
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_nand2_1"} {
    [$inst findITerm VDD] disconnect
    break
  }
}

file mkdir build/flow/tests
write_db build/flow/tests/floorplan_faults.odb
