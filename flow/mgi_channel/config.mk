# SOURCES
DESIGNS ?= designs
export DESIGN_NAME = mgi_channel
export DESIGN_NICKNAME = mgi_channel
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 $(PROJECT_ROOT)/scripts/design_files.py $(PROJECT_ROOT)/$(DESIGNS)/mgi_channel.json))
export SDC_FILE = $(PROJECT_ROOT)/constraints/mgi_channel_flow.sdc
SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# SCAN
export SCAN_CLOCKS = clk clk clk clk
# The first stage of every synchronizer stays plain and out of the chains.
export SCAN_SKIP = */first_stage*

# FLOORPLAN
export UTILIZATION_TARGET = 52
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/mgi_channel/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/mgi_channel/macros.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/mgi_channel/pdn.tcl

# CLOCK TREE
# Buffers 300 um apart gave a lower and narrower spread of arrivals than 150 um,
# and no higher clock-pin slew, on the same placement. The leaves are then
# balanced one by one after the tree is built.
CTS_DISTANCE = 300
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/mgi_channel/cts_balance.tcl

# ECO
# The ECO's setup repair strung 25 rebuffer cells in a row on the worst path,
# from u_regs/amplitude into the direct path's multiplier (2.7 ns of the
# -0.179 ns path), so chains of three or more are taken out after it.
export REBUFFER_CHAIN_LIMIT = 3

# The full route moved the scan links between shadow groups by up to 0.23 ns
# after the ECO's hold repair, so hold is repaired once more on the routed
# ECO (flow/common/eco_hold.tcl). A repair to 0.03 ns on the ECO's extraction
# read +0.001 ns in sign-off, so the margin is 0.06 ns.
export ECO_ROUTED_HOLD_MARGIN = 0.06

include $(PROJECT_ROOT)/flow/common/outline.mk
include $(PROJECT_ROOT)/flow/common/ihp.mk
