name,figure,value
mgi_channel,bench_latency_cycles,20
mgi_channel,bench_power_from_ns,120762
mgi_channel,bench_power_to_ns,134900
mgi_channel,bench_throughput_pct,100
mgi_channel,cell_area_um2,795798
mgi_channel,core_area_um2,1.63974e+06
mgi_channel,die_area_um2,1.65523e+06
mgi_channel,excepted_endpoints,0
mgi_channel,exceptions,4
mgi_channel,hold_slack_ns,0.0631
mgi_channel,period_ns,7.14
mgi_channel,power_mw,85.2425
mgi_channel,setup_slack_ns,0.1721
mgi_channel,synth_cells,54624
mgi_channel,timed_endpoints,14736
mgi_channel,wire_length_um,2.11529e+06
newberg_mgi,bench_latency_cycles,20
newberg_mgi,bench_power_from_ns,120762
newberg_mgi,bench_power_to_ns,134900
newberg_mgi,bench_throughput_pct,100
newberg_mgi,cell_area_um2,481798
newberg_mgi,core_area_um2,7.85141e+06
newberg_mgi,die_area_um2,7.8936e+06
newberg_mgi,excepted_endpoints,68
newberg_mgi,exceptions,16
newberg_mgi,hold_slack_ns,0.057732
newberg_mgi,max_delays_ns,7.14
newberg_mgi,period_ns,7.14
newberg_mgi,power_mw,407.43
newberg_mgi,setup_slack_ns,0.302763
newberg_mgi,synth_cells,23538
newberg_mgi,timed_endpoints,12543
newberg_mgi,wire_length_um,2.72582e+06
