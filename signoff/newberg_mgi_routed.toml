# The routed top before its ECO. Only its parasitics are taken from this
# configuration, as the ECO's input, so it lists no more than extraction reads.
# The partition is the one that the top's flow read: its routed base.
include = "signoff/newberg_mgi.limits.toml"
design = "designs/newberg_mgi.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/newberg_mgi/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/newberg_mgi/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/newberg_mgi/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "mgi_channel"
lef = "build/flow/results/ihp-sg13g2/mgi_channel/base/mgi_channel.lef"
gds = "build/flow/results/ihp-sg13g2/mgi_channel/base/6_final.gds"
lib = { slow = "build/flow/results/ihp-sg13g2/mgi_channel/base/mgi_channel_slow.lib", typical = "build/flow/results/ihp-sg13g2/mgi_channel/base/mgi_channel_typ.lib", fast = "build/flow/results/ihp-sg13g2/mgi_channel/base/mgi_channel_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/newberg_mgi_func.sdc"]
