# The routed partition before its ECO. Only its parasitics are taken from this
# configuration, as the ECO's input, so it lists no more than extraction reads.
include = "signoff/mgi_channel.limits.toml"
design = "designs/mgi_channel.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/mgi_channel/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/mgi_channel/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/mgi_channel/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/mgi_channel_func.sdc"]
