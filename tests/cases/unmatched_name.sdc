# The partition's committed constraints with one more that names a port the
# partition does not have, which the placed-design check must reject.
source constraints/mgi_channel_func.sdc
set_input_delay -clock clk -max 1.0 [get_ports tgt_missing]
