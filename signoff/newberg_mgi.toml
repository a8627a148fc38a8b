include = "signoff/newberg_mgi.limits.toml"
design = "designs/newberg_mgi.json"
# Both levels are large for the tools, so every time-out is four times the default.
patience = 4

# axi_clk is clk divided by two outside the block, phase-aligned at the pins.
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/results/ihp-sg13g2/newberg_mgi/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/newberg_mgi/eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/newberg_mgi/eco/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "mgi_channel"
lef = "build/flow/results/ihp-sg13g2/mgi_channel/eco/mgi_channel.lef"
gds = "build/flow/results/ihp-sg13g2/mgi_channel/eco/6_final.gds"
lib = { slow = "build/flow/results/ihp-sg13g2/mgi_channel/eco/mgi_channel_slow.lib", typical = "build/flow/results/ihp-sg13g2/mgi_channel/eco/mgi_channel_typ.lib", fast = "build/flow/results/ihp-sg13g2/mgi_channel/eco/mgi_channel_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/newberg_mgi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/newberg_mgi_shift.sdc"]

# The core reset is sampled by clk like a target input. The scan ports have no
# functional budget, and their delays in func only give them a clock.
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start"]
to = ["u_mbist.u_start_sync.first_stage"]
reason = "BIST start level from the TAP on tck, taken into clk by a two-stage mgi_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done"]
to = ["u_tap.u_done_sync.first_stage"]
reason = "BIST done level from clk, taken into tck by a two-stage mgi_sync"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail"]
gated_by = ["u_tap.u_done_sync.sync_out"]
reason = "fail flags held in clk from done until the next start, read by the TAP only while its synchronized done is set"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops as the netlist is read and stitches chains 0 to 3 after the partitions' chains and chain 4 through the axi_clk registers, ahead of the test_mode gates in front of scan_out"

# The chip grid's five taps of each rail on TopMetal2, three on the north edge
# and two on the south, each 5 um inside the end of the rail's shape that
# reaches the die edge there. make supply-taps prints these two lines from the
# floorplan and fails where a rail cannot reach the edge at a tap.
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"
sources.VDD = [["TopMetal2", 743.68, 1764.04], ["TopMetal2", 2231.04, 1764.04], ["TopMetal2", 3718.40, 1764.04], ["TopMetal2", 1115.52, 5.00], ["TopMetal2", 3346.56, 5.00]]
sources.VSS = [["TopMetal2", 773.68, 1764.04], ["TopMetal2", 2261.04, 1764.04], ["TopMetal2", 3748.40, 1764.04], ["TopMetal2", 1145.52, 5.00], ["TopMetal2", 3376.56, 5.00]]

# BIST compare in the SRAM collars
[[coverage.exclude]]
module = "mgi_sram_1p_256x32"
text = ["check_read[1] && rdata != expected_word"]
reason = "the kit's SRAM model never returns a wrong word to a BIST read, so the fail flag is set only by a faulty macro"

[[coverage.exclude]]
module = "mgi_sram_1p_256x64"
text = ["check_read[1] && rdata != expected_word"]
reason = "the kit's SRAM model never returns a wrong word to a BIST read, so the fail flag is set only by a faulty macro"

[[coverage.exclude]]
module = "mgi_sram_2p_256x32"
text = ["check_read[1] && b_rdata != expected_word"]
reason = "the kit's SRAM model never returns a wrong word to a BIST read, so the fail flag is set only by a faulty macro"
