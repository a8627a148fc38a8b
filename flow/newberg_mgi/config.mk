# SOURCES
DESIGNS ?= designs
export DESIGN_NAME = newberg_mgi
export DESIGN_NICKNAME = newberg_mgi
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 $(PROJECT_ROOT)/scripts/design_files.py $(PROJECT_ROOT)/$(DESIGNS)/newberg_mgi.json))
export SDC_FILE = $(PROJECT_ROOT)/constraints/newberg_mgi_flow.sdc
# The partition's SRAMs are listed too: synthesis reads every RTL file, and the
# partition's wrappers name them even though the partition stays a black box.
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# PARTITION
# The hardened channel is read through its abstract. Synthesis keeps it a black
# box, so the netlist does not wait for the partition's views.
export SYNTH_BLACKBOXES = mgi_channel
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/newberg_mgi/blackbox.tcl
export PARTITION_VIEWS ?= $(WORK_HOME)/results/ihp-sg13g2/mgi_channel/eco
export ADDITIONAL_LEFS += $(wildcard $(PARTITION_VIEWS)/mgi_channel.lef)
export ADDITIONAL_SLOW_LIBS += $(wildcard $(PARTITION_VIEWS)/mgi_channel_slow.lib)
export ADDITIONAL_FAST_LIBS += $(wildcard $(PARTITION_VIEWS)/mgi_channel_fast.lib)
export ADDITIONAL_TYP_LIBS += $(wildcard $(PARTITION_VIEWS)/mgi_channel_typ.lib)
# The partition's layout goes into the top's GDS once the partition is finished.
export ADDITIONAL_GDS += $(wildcard $(PARTITION_VIEWS)/6_final.gds)

# SCAN
# Chains 0 to 3 continue the partitions' chains through the top's clk registers,
# and chain 4 holds the axi_clk registers.
export SCAN_CLOCKS = clk clk clk clk axi_clk
# The first stage of every synchronizer stays plain and out of the chains.
export SCAN_SKIP = */first_stage*

# FLOORPLAN
export UTILIZATION_TARGET = 54
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/newberg_mgi/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/newberg_mgi/macros.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/newberg_mgi/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/newberg_mgi/partition_straps.tcl

# PLACEMENT
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/newberg_mgi/detail_place.tcl

# CLOCK TREE
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/newberg_mgi/cts_balance.tcl
# Chains of this many rebuffer cells or more are taken out after the repair
# that follows the tree.
export REBUFFER_CHAIN_LIMIT = 3
# Hold repair after the tree put in 578 and 777 buffers in two runs, and their
# legalization pulled the correction unit's adder cells apart: the worst setup
# slack fell from -0.24 to -5.22 ns and from -0.60 to -2.42 ns. The tree's repair
# therefore takes setup only, and hold is repaired after global routing and in
# the ECO.
export CTS_REPAIR_TIMING_ARGS = -setup

# ECO
# The ECO's hold repair reads the partitions' outputs this much earlier than
# their views give, as flat timing over both netlists found them.
export PARTITION_EARLY_DERATE = 0.84

# ROUTING
# Global routing of the strip ends with overflow, which detailed routing is
# left to resolve, so the flow goes on with it.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/newberg_mgi/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose
# Repair after global routing strung new rebuffer chains, and taking them out
# there left nets with disconnected routes (GRT-0267), so it inserts no buffers.
# Nor does it take any out: its buffer removal stripped the repeaters of the
# clock gate enables that the tree builder had moved, and left 6.4 ns of slew.
export GRT_REPAIR_TIMING_ARGS = -skip_buffering -skip_buffer_removal
# The incremental reroutes of the repairs after global routing accept the
# overflow that is left too. Antennas are repaired on the global route, which
# took 35 seconds for 116 nets once the route had almost no overflow (it had
# stopped with GRT-0232 after 28 minutes on 1,100 edges of overflow).
export GRT_ANTENNA_ITERATIONS = 5
# The top's ECO takes every signal wire out and routes the level again in
# full, so the base route serves only as the extraction that the ECO's repair
# reads. In the clean-checkout build at e547fea that route had 3,739 markers
# after its first 6 passes (52 minutes with 8 threads), and its 9th and 10th
# passes took 14 and 21 minutes with 2,686 and 2,215 left; it was stopped
# there, 100 minutes in, with half its passes to go. The base route therefore
# ends after 6 passes, and the ECO's full route, which must end without a
# marker, takes up to 20 (it needed 20 in newberg_mgi_eco_14 and
# newberg_mgi_eco_16).
export DETAILED_ROUTE_END_ITERATION = 6
export ECO_DETAILED_ROUTE_END_ITERATION = 20
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# The full route took the ECO's setup from +0.248 ns on its estimates to
# -0.317 ns on its extraction (newberg_mgi_eco_18), so slew, load and setup
# are repaired once more on the routed ECO. A repair to 0.1 ns there read
# -0.073 ns once routed, so the margin is the ECO's own.
export ECO_ROUTED_SETUP_MARGIN = 0.3

include $(PROJECT_ROOT)/flow/common/outline.mk
include $(PROJECT_ROOT)/flow/common/ihp.mk
