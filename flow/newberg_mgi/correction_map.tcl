# Mapping of the correction unit, sourced by the top's canonicalization hook.
#
# The generic `abc -fast` step in the fine stage of `synth` turns the unit's
# carry trees into ripple chains before the kit's mapping: at the slow corner
# without wires, 28 gates from real_low to real_rounded and 37 into
# real_quarter, which the layout of newberg_mgi_route_9 stretched to 10.8 ns.
# Skipping that step for the whole top grew its cells by 16% and overflowed
# 18,810 global-routing edges (newberg_mgi_route_9c), so only this unit skips
# it. The unit is mapped here to kit cells, with Sklansky carry trees; the
# flow's synthesis then finds no generic cells in it and leaves it as it is.
# Standalone, at the slow corner without wires, this gave 17 and 28 gates on
# those paths, for 10% more cell area in the unit (runs/newberg_mgi_route_10.rst).

set unit_modules [tee -q -s result.string select -list-mod {mgi_correction*}]
set unit_modules [string trim $unit_modules]
if { [llength $unit_modules] != 1 } {
  error "correction_map: expected one correction unit module, found '$unit_modules'"
}
set unit [lindex $unit_modules 0]
log "correction_map: mapping module $unit"

# The coarse and fine stages of synth, less the generic gate mapping
yosys proc $unit
opt_expr $unit
opt_clean $unit
opt -nodffe -nosdff $unit
fsm $unit
opt $unit
wreduce $unit
peepopt $unit
opt_clean $unit
alumacc $unit
share $unit
opt $unit
memory -nomap $unit
opt_clean $unit
opt -fast -full $unit
memory_map $unit
opt -full $unit
techmap -map +/techmap.v -map +/choices/sklansky.v $unit
opt -fast $unit

# Register names as the flow gives them (wire name with the generic cell type),
# then the flow's own flip-flop and gate mapping
yosys rename -wire $unit
opt -purge $unit
dfflibmap {*}$::lib_args {*}$::lib_dont_use_args $unit
opt $unit
setundef -zero $unit
abc {*}$::abc_args $unit
opt_clean -purge $unit

# Nothing generic may be left, or the flow would map it again with the generic step.
set generic [string trim [tee -q -s result.string select -list $unit/t:\$*]]
if { $generic != "" } {
  error "correction_map: generic cells left in $unit: [lrange $generic 0 9]"
}
