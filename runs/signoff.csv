name,figure,value
mgi_channel,bench_latency_cycles,20
mgi_channel,bench_power_from_ns,1.2076e+05
mgi_channel,bench_power_to_ns,1.349e+05
mgi_channel,bench_throughput_pct,100
mgi_channel,cell_area_um2,7.5889e+05
mgi_channel,core_area_um2,1.6327e+06
mgi_channel,die_area_um2,1.6482e+06
mgi_channel,excepted_endpoints,0
mgi_channel,exceptions,4
mgi_channel,hold_slack_ns,0.010739
mgi_channel,period_ns,7.14
mgi_channel,power_mw,83.007
mgi_channel,setup_slack_ns,-1.0203
mgi_channel,synth_cells,53618
mgi_channel,timed_endpoints,14084
mgi_channel,wire_length_um,2.1253e+06
