# PLATFORM
export PLATFORM = ihp-sg13g2
export NUM_CORES ?= 4

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
SRAM_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_SLOW_LIBS += $(SRAM_SLOW_LIBS)
export ADDITIONAL_FAST_LIBS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS += $(SRAM_SLOW_LIBS)

# Layer parasitics at each corner's RC scale
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/common/layer_rc.tcl

# The platform adds its pad views whenever FOOTPRINT_TCL is set. Our FOOTPRINT_TCL
# places the outline and pins of a block without pads, so keep them out.
export LOAD_ADDITIONAL_FILES = 0

# Both corners are repaired. Synthesis maps against the slow corner, where setup
# binds, and never reads a partition's timing view: a hardened block stays a
# black box of its RTL.
export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
# The flow's SDC sources the functional one, where the platform would look for
# the period, so the main clock's period is given here.
export ABC_CLOCK_PERIOD_IN_PS = 7140

# SCAN
# Scan flops replace the plain ones as the netlist is first read into OpenROAD.
export POST_SYNTH_TCL = $(PROJECT_ROOT)/flow/common/scan_replace.tcl

# FLOORPLAN
export REMOVE_ABC_BUFFERS = 1
export CORE_UTILIZATION = $(UTILIZATION_TARGET)
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 2
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/common/fastroute.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/common/keepout.tcl
export MACRO_PLACE_HALO = 20 20
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PLACE_DENSITY ?= 0.62
# Loads are repaired to 80% of their limits, since the SRAM outputs (64 fF)
# came out of extraction up to twice as loaded as estimated.
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/connect_supplies.tcl

# LATER STAGES
# Their settings stand in files of their own, so that a change there reruns the
# flow from that stage only.
include $(PROJECT_ROOT)/flow/common/cts.mk
include $(PROJECT_ROOT)/flow/common/route.mk
