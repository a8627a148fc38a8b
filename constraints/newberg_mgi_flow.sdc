# The flow works on the functional constraints with test mode and scan enable
# left free. The scan enable then gets a buffer tree, and shift paths get hold
# repair, while sign-off holds both inputs by case analysis in each mode.
source $::env(PROJECT_ROOT)/constraints/newberg_mgi_func.sdc
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# Placement times the paths between clk and axi_clk without the skew reserved
# between their pins. With it, timing-driven placement drew the AXI slave about
# 1 mm west of its pins on the east edge, and the host interface's longer wires
# left 553 edges of overflow after global routing. The clock tree's repair, the
# later repairs, the ECO and sign-off read this file or the functional
# constraints again once the tree is built, with the reservation.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_uncertainty -from clk -to axi_clk -setup 0.21
  set_clock_uncertainty -from axi_clk -to clk -setup 0.21
  set_clock_uncertainty -from clk -to axi_clk -hold 0.05
  set_clock_uncertainty -from axi_clk -to clk -hold 0.05
}
