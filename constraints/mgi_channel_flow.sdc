# The flow works on the functional constraints with test mode and scan enable
# left free. The scan enable then gets a buffer tree, and shift paths get hold
# repair, while sign-off holds both inputs by case analysis in each mode.
source $::env(PROJECT_ROOT)/constraints/mgi_channel_func.sdc
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# DATA SLEW
# Nets near the Liberty limit of 2.5 ns came out of extraction up to 0.6 ns
# slower than the flow's estimate, so the flow repairs to a tighter limit.
set_max_transition 1.0 [current_design]
