# TOP OUTLINE
# The partitions sit in one row along the south edge of a top of about 2.5:1,
# with channels between them, a band under them for the target input buffers
# and a strip above them for the top's own logic. The partition takes its shape
# from these figures, and the top its strip height from its own area.
export TOP_ASPECT_RATIO = 2.5
export CHANNEL_WIDTH = 30
export BAND_HEIGHT = 25
export PLANNED_STRIP_HEIGHT = 240

# FROZEN OUTLINE
# Fixed at RTL freeze. Later RTL changes move the synthesized areas a little,
# and the outline must not follow them.
export PARTITION_CORE = 1087.20 1508.22
export STRIP_HEIGHT = 219.24
