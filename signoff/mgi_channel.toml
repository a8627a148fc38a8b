include = "signoff/mgi_channel.limits.toml"
design = "designs/mgi_channel.json"
# Both levels are large for the tools, so every time-out is four times the default.
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/mgi_channel/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/mgi_channel/eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/mgi_channel/eco/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The partition is tested where it stands in the top's bench, which also
# holds the top's scenario SRAMs.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/mgi_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mgi_channel_shift.sdc"]

# Partition budgets from the specification's port timing: the top's 2.9 ns on
# the targets plus the south band, and 2.5 ns on each side of the north edge.
[[timing.port]]
name = ["tgt*"]
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops as the netlist is read and stitches the four chains after global placement, between scan_in and the test_mode gates in front of scan_out"

# The virus run prints the window of its steady full activity.
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# BIST compare in the SRAM collars
[[coverage.exclude]]
module = "mgi_sram_1p_256x32"
text = ["check_read[1] && rdata != expected_word"]
reason = "the kit's SRAM model never returns a wrong word to a BIST read, so the fail flag is set only by a faulty macro"

[[coverage.exclude]]
module = "mgi_sram_2p_256x32"
text = ["check_read[1] && b_rdata != expected_word"]
reason = "the kit's SRAM model never returns a wrong word to a BIST read, so the fail flag is set only by a faulty macro"
