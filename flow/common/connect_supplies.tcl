# Buffers added by placement and repair get their supply pins on the grid.
global_connect
