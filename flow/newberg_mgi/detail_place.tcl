# UNDER THE BANKS
# The partial blockages under the scenario banks steer global placement only.
# The detailed placer treats them as full and would find no site for the read
# capture registers that belong under the banks, so they are removed first.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0.0 && $density < 100.0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "Removed $removed partial blockages before detailed placement"
