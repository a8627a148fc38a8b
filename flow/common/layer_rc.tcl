if {[info exists ::env(PLATFORM_DIR)]} {
  source $::env(PLATFORM_DIR)/setRC.tcl
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# VIA RESISTANCE
# The platform gives each Via1 to Via4 cut 2 ohm and the two top vias 0.4 and
# 0.22 ohm, a tenth of the values in the kit's tech LEF, which sign-off's
# extraction uses. On the top's ECO of newberg_mgi_route_11 the flow's own
# extraction read the correction unit's worst path 0.53 ns faster than
# sign-off. Every estimate and extraction of the flow takes the kit's values.
set_layer_rc -via Via1 -resistance 20.0E-3
set_layer_rc -via Via2 -resistance 20.0E-3
set_layer_rc -via Via3 -resistance 20.0E-3
set_layer_rc -via Via4 -resistance 20.0E-3
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3
