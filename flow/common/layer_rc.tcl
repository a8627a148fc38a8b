if {[info exists ::env(PLATFORM_DIR)]} {
  set rc_file $::env(PLATFORM_DIR)/setRC.tcl
} else {
  set rc_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}
source $rc_file

# RC CORNERS
# The platform's layer values are nominal, as are the kit's extraction rules,
# and sign-off takes every capacitance 1.12 times at the slow corner and 0.88
# times at the fast one. At nominal the top's ECO of newberg_mgi_route_11
# read -0.110 ns of setup where sign-off read -0.642 ns, so each corner of
# the flow gets the platform's values with its own capacitance scale.
set ::rc_scales {slow 1.12 fast 0.88}
set file [open $rc_file]
set rc_lines [split [read $file] "\n"]
close $file
foreach name [sta::scenes] {
  if {![dict exists $::rc_scales $name]} {
    continue
  }
  set scale [dict get $::rc_scales $name]
  foreach line $rc_lines {
    if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)-capacitance\s+(\S+)(.*)$} $line -> command before capacitance after]} {
      $command {*}$before -capacitance [expr {$capacitance * $scale}] {*}$after -corner $name
    }
  }
}

# A copy of an extraction with the corner's capacitance unit, or the file
# itself at a corner without a scale
proc corner_spef {spef corner copy} {
  if {![dict exists $::rc_scales $corner]} {
    return $spef
  }
  set file [open $spef]
  set text [read $file]
  close $file
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $::rc_scales $corner] PF" text]} {
    error "$spef has no nominal capacitance unit"
  }
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}
