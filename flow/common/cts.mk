# CLOCK TREE
# The kit's fanout limit of 8 binds the leaves, and CTS_ARGS replaces the
# separate cluster and distance settings, so every one is given here.
CTS_BUFFERS ?= sg13g2_buf_8 sg13g2_buf_16
CTS_DISTANCE ?= 150
CTS_DIAMETER ?= 60
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter $(CTS_DIAMETER) \
  -distance_between_buffers $(CTS_DISTANCE) -buf_list {$(CTS_BUFFERS)} -root_buf sg13g2_buf_16 \
  -balance_levels -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL ?= $(PROJECT_ROOT)/flow/common/cts_repair.tcl
export LEVEL_SDC = $(SDC_FILE)
# Sign-off's extraction read the partition 0.6 ns worse in setup and 0.15 ns
# worse in hold than the flow's last estimate, so both repairs keep a margin.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.1
