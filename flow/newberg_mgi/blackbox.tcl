# The SystemVerilog reader leaves the partition's parameter, and even its tap loop
# variable, on every black-box instance, and OpenROAD's netlist reader rejects a
# parameter on a macro. Every instance takes the defaults, so they are dropped.
foreach cell [split [string trim [tee -q -s result.string select -list t:mgi_channel]] "\n"] {
  set names [regexp -all -inline {parameter \\(\S+)} [tee -q -s result.string dump $cell]]
  foreach {match name} $names {
    setparam -unset $name $cell
  }
}

# The correction unit is mapped to kit cells here, without the generic gate step.
source $::env(PROJECT_ROOT)/flow/newberg_mgi/correction_map.tcl
