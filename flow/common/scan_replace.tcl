source $::env(PROJECT_ROOT)/flow/common/scan.tcl

# SCAN FLOPS
# Each register on a scanned clock takes its scan twin under the same name, so
# that equivalence matches registers by name. Registers on other clocks (the TAP)
# and the first stage of every synchronizer stay plain.
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set scanned_clocks [lsort -unique $::env(SCAN_CLOCKS)]
set skipped 0
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} {
    continue
  }
  if {[clock_port [$inst findITerm CLK]] ni $scanned_clocks} {
    incr skipped
    continue
  }
  set name [$inst getName]
  set first_stage 0
  foreach pattern [env_var_or_empty SCAN_SKIP] {
    if {[string match $pattern $name]} {
      set first_stage 1
    }
  }
  if {$first_stage} {
    incr skipped
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $twins $master_name]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr replaced
}
puts "Scan flops: $replaced replaced, $skipped left plain"
