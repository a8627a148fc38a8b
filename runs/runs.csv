run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
mgi_channel_synthesis_1,ca0b3bf,mgi_channel,synth,,,,,,662610,52053,logic cells with scan flops and without ABC buffers; SRAMs add 195244 um2
mgi_channel_place_1,ca0b3bf,mgi_channel,place,-0.429,-7.699,-0.384,,,715604,,rst_n fanout; chains hung behind the split scan_out gate
mgi_channel_place_2,ca0b3bf,mgi_channel,place,-1.101,-18.878,-0.420,,,723385,,monopulse elevation product and sum in one cycle
mgi_channel_place_3,836a946,mgi_channel,place,-0.287,-0.701,-0.413,,,707736,58449,rst_n fanout and sine table; chains 792/793/792/793
newberg_mgi_synthesis_1,836a946,newberg_mgi,synth,,,,,,325177,19710,top RTL uncommitted; logic cells with scan flops and without ABC buffers; SRAMs add 186361 um2
newberg_mgi_place_1,836a946,newberg_mgi,place,-11.022,-617.334,-1.434,,,,,strip logic spread into the band and channels
newberg_mgi_place_2,836a946,newberg_mgi,place,-1.487,-57.668,-1.434,,,,,blockages over band and channels; correction product and rounding stages; TAP trst_n recovery
newberg_mgi_place_3,836a946,newberg_mgi,place,-3.361,-50.406,-1.423,,,402757,28001,top RTL uncommitted; correction four-term sum and rounding in one cycle; TAP trst_n recovery
mgi_channel_place_4,1ea1eb3,mgi_channel,place,-0.343,-1.696,-0.403,,,,,reset registered at the pin; sine table lookup and sign in one cycle
mgi_channel_place_5,9ead59d,mgi_channel,place,-0.462,-7.448,-0.405,,,,,lookup split; monopulse elevation rounding now worst; no repair after placement
mgi_channel_place_6,cbbbe6d,mgi_channel,place,0.000,0.000,-0.405,,,901851,,"setup repair after detailed placement; worst slack +0.04; area is cells and macros, 55.0% of the core"
newberg_mgi_place_3,ac5bc14,newberg_mgi,place,-0.395,-2.064,-1.433,,,,,rising-edge TAP updates; correction split into quarter sums
newberg_mgi_place_4,9ead59d,newberg_mgi,place,-0.831,-1.273,0.001,,,,,stock post-placement repair of setup and hold; 2967 hold buffers strung on the correction
newberg_mgi_place_5,cbbbe6d,newberg_mgi,place,-0.092,-0.145,-1.436,,,585351,,"setup-only repair after detailed placement; area is cells and macros, 59.9% of the strip"
mgi_channel_synthesis_2,cbbbe6d,mgi_channel,synth,,,,,,659721,51679,logic cells with scan flops and without ABC buffers; DIFFUSE_TAPS 1
newberg_mgi_synthesis_2,cbbbe6d,newberg_mgi,synth,,,,,,338500,20230,logic cells of the top's own with scan flops; partitions are black boxes; SRAMs add 186361 um2
mgi_channel_cts_1,bbc4971,mgi_channel,cts,-0.19,,0.06,,,,,stock tree from 3_place; insertion 1.83 to 2.47 ns and 0.65 ns skew against 1.4 +/- 0.15 ns and 0.3 ns planned
mgi_channel_cts_2,c6e7e4d,mgi_channel,cts,0.02,,0.05,,,,,buffer distance 120/200/300/400 um; 300 um kept: insertion 1.524 to 1.883 ns; placement written with detailed placement beside the resizer
mgi_channel_cts_3,3a3d8a4,mgi_channel,cts,0.03,,0.05,,,,,rebuilt placement with the scan enable buffered; insertion 1.522 to 2.033 ns; flow estimate after repair
newberg_mgi_cts_1,3a3d8a4,newberg_mgi,cts,-2.97,,-0.35,,,,,top tree on the partition's tree views; partition pins 1.52 to 1.60 ns; top registers 3.35 to 4.29 ns; repair strung 34 buffers on a correction path
mgi_channel_route_1,3a3d8a4,mgi_channel,grt,,,,3212,,,,tables side by side; 3167 vertical overflow edges in their row
newberg_mgi_route_1,3a3d8a4,newberg_mgi,grt,,,,77655,,,,partition layer margins; 12026 with small margins; strip short of horizontal tracks
mgi_channel_route_2,4c4d684,mgi_channel,route,-5.925,-232.183,-0.230,1394,1144,949216,60025,tables staggered; GRT estimate -4.01 ns; detailed routing stopped after four passes; no repair after global routing; flow RCX
newberg_mgi_route_2,4c4d684,newberg_mgi,route,-2.883,-217.386,-0.047,5751,2678,,29450,on the partition's tree views; GRT estimate -3.41 ns; detailed routing stopped after four passes; flow RCX
signoff_mgi_channel_1,9275445,mgi_channel,signoff,-7.029,,-0.195,1394,123,753972,60022,SIGNOFF FAIL: gatesim routing antenna drc lvs slack clocks electrical; IR 0.09%; power 86.2 mW
signoff_newberg_mgi_1,9275445,newberg_mgi,signoff,-3.246,,-0.083,5751,,,29450,DRC still running at this record; failed so far: gatesim routing antenna lvs slack clocks electrical; IR 0.21%
mgi_channel_route_3,bcde489,mgi_channel,route,-0.03,-0.03,,0,0,,,tables stacked at the west edge; repair and antenna diodes after global routing; full detailed routing; RTL before aedb699; flow RCX
mgi_channel_route_4,bcde489,mgi_channel,route,-0.42,-1.49,,0,0,,,gated RTL of aedb699; outline derived from its areas (1090.08 x 1512.00 um); flow RCX; 1 hold violator
newberg_mgi_route_3,e1bd217,newberg_mgi,route,-2.12,-119.19,,3224,926,,,gated RTL and shared configuration request; bank 1 40 um from the east edge; full-outline partition abstract; detailed routing stopped after four passes; flow RCX
mgi_channel_eco_1,13df333,mgi_channel,eco,-0.333,,0.058,,0,,,make eco-mgi_channel on mgi_channel_route_4: 54 cells changed; slew and capacitance cleared; flow RCX; not signed off
signoff_mgi_channel_2,e1bd217,mgi_channel,signoff,-1.020,,0.011,0,0,758890,53618,SIGNOFF FAIL: open slack clocks electrical; routing antenna drc lvs gatesim clean (failed only on stale pending rows); record updated; IR 0.10%; power 83.0 mW
signoff_newberg_mgi_2,e1bd217,newberg_mgi,signoff,-2.573,,-0.252,3224,,434210,21383,SIGNOFF FAIL: gatesim clean; ir (VSS tap off the derived outline) and record (no row yet); open routing antenna drc (deck killed for memory) lvs slack clocks electrical levels; VDD IR 1.04%; power 377.7 mW
mgi_channel_route_5,a230c7b,mgi_channel,route,-0.50,-0.50,,0,0,757080,,frozen outline 1092.00 x 1515.78 um; gated RTL; flow RCX
signoff_mgi_channel_3,a230c7b,mgi_channel,signoff,-1.144,,-0.095,0,0,757080,53618,SIGNOFF OPEN (26 passed): open slack clocks electrical; routing antenna drc lvs gatesim ir record pass; IR 0.12%; power 82.4 mW
make_signoff_clean_1,f69883b,both,signoff,-3.484,,-0.363,,,,,"make signoff from a clean clone: both levels rebuilt to GDS and signed off (both SIGNOFF FAIL), own checks run (idle power, flat timing and flat clock arrival fail); 4 h 50 min at four threads"
mgi_channel_route_6,9d1856e,mgi_channel,route,-0.13,-0.14,,0,0,,,north pins within the western 240 um; data slews repaired to 1.0 ns; 0.1 ns setup and hold margins; tree buffers 150 um apart; flow RCX
signoff_mgi_channel_4,9d1856e,mgi_channel,signoff,-0.494,,-0.024,0,0,763376,53618,SIGNOFF FAIL (25 passed): open slack clocks electrical; record stale; 3 clock pins at 196.4 ps; 8 slews at the delay SRAM's A_DIN; IR 0.096%; power 82.7 mW
mgi_channel_eco_2,32d6160,mgi_channel,eco,-0.030,,0.088,,0,,,make eco-mgi_channel on mgi_channel_route_6 with sign-off's per-corner extraction: 172 cells changed; 24 diodes; ECO's own estimate after
signoff_mgi_channel_5,32d6160,mgi_channel,signoff,-0.307,,0.094,0,0,765660,53618,ECO variant; SIGNOFF FAIL (25 passed): record failed on the earlier layout's figures (runs/signoff.csv renewed from this run); open slack clocks electrical; 3 clock pins at 187.9 ps; 5 slews at the delay SRAM's A_DIN; IR 0.096%; power 82.8 mW
newberg_mgi_route_4,24c51a1,newberg_mgi,route,-2.84,-100.65,,264,0,,,partition pins in the west 240 um; u_ch0 and u_ch1 mirrored; partial blockages under the banks; repair after global routing with overflow accepted; no antenna repair; partition clock pins delayed; on the partition ECO of 32d6160; flow RCX
signoff_newberg_mgi_3,24c51a1,newberg_mgi,signoff,-3.289,,0.007,264,,453262,21383,all checks but bench coverage mutants (RTL unchanged) and drc; drc in its own run (862 rules) clean; routing lvs gatesim pass; open antenna ir slack clocks electrical levels; VSS IR 1.18% VDD 1.10%; power 384 mW
mgi_channel_eco_3,b109efa,mgi_channel,eco,-0.052,,0.036,,0,,,make eco-mgi_channel on mgi_channel_route_6: setup to a 0.3 ns margin; 6 register clock pins over 0.16 ns at slow given 3 leaf buffers; 220 cells changed; 27 diodes; ECO's own estimate after
signoff_mgi_channel_6,b109efa,mgi_channel,signoff,-0.179,,0.054,0,0,766054,53618,ECO variant; SIGNOFF OPEN (26 passed): slack (amplitude into u_direct_path -0.179; cfg read -0.103) clocks (port register skew 0.569 vs 0.5 at u_regs/fade_pending) electrical (6 slews at the delay SRAM's A_DIN); clock-pin slew passes (119.9 ps); IR 0.096%; power 82.8 mW
newberg_mgi_route_5,57032bf,newberg_mgi,route,-1.99,,0.01,5042,4914,,,split correction sum (0f43517); rebuffer chains out after the tree (9 chains 173 cells); gated branches delayed; repair after global routing without buffers; TopMetal2 14 um; stopped in detailed routing after 6 passes; global-route wire 3.88 m
newberg_mgi_route_6,70ccffd,newberg_mgi,route,-0.98,,-0.11,332,0,,,frozen RTL on the flow of newberg_mgi_route_5; 18 chains 251 cells out after the tree; global-route wire 3.18 m; detailed routing clean in 18 minutes; on the partition ECO of b109efa; flow estimate after global routing
signoff_newberg_mgi_4,70ccffd,newberg_mgi,signoff,-1.670,,-0.006,332,,448470,21383,routed top of newberg_mgi_route_6 before its ECO (its ECO did not finish): signoff/newberg_mgi.toml with [files] on the base layout; all checks but bench coverage mutants frozen drc rebuilt goals faults record; routing lvs gatesim equiv grid pass; fail antenna (333) slack electrical clocks levels; ir error on VSS (south taps on no wire); VDD 0.93%; power 384.1 mW
newberg_mgi_eco_1,8a1ab51,newberg_mgi,eco,-8.252,,-3.430,,0,,,make eco-newberg_mgi on newberg_mgi_route_6 (second attempt after GRT-0703): 3 clock roots split; 24 clock-pin buffers 300 to 700 um from their drivers; 1670 cells changed; 593 diodes; ECO's own estimate after; variant not used
signoff_mgi_channel_7,7e652b2,mgi_channel,signoff,-0.179,,0.054,0,0,766054,53618,rerun of signoff_mgi_channel_6 on the same ECO layout (b109efa) after the RTL went back to its frozen state; SIGNOFF OPEN (25 passed): slack clocks electrical as before; mutants 28 of 30; coverage passes
newberg_mgi_route_7,7e652b2,newberg_mgi,route,-1.18,,-0.02,318,0,,,slew and load repair after the chain removal (the moved clock gates' enables); no buffer removal in the repair after global routing; 929 diodes at the partitions' edges; TopMetal2 14 um on 48.5 um; global-route wire 3.19 m; detailed routing clean after 5 passes in 14 minutes with 8 threads; flow estimate after global routing
signoff_newberg_mgi_5,7e652b2,newberg_mgi,signoff,-1.390,,0.026,318,,449420,21383,routed top of newberg_mgi_route_7 before its ECO (a copy of signoff/newberg_mgi.toml on the base layout; no bench coverage mutants drc); routing lvs gatesim equiv grid pass; fail antenna (101) slack electrical (54 slews; 18 loads; 3 clock roots at 16) clocks (10 clock pins at 360.4 ps) ir (VSS 1.187%; VDD 0.905%); power 383.5 mW
newberg_mgi_eco_2,7e652b2,newberg_mgi,eco,-0.94,,0.10,,35,,,make eco-newberg_mgi on newberg_mgi_route_7: setup repair from -1.390 to -0.940 (estimate) with 898 buffers and 247 hold buffers; stopped with 35 shorts between u_ch2 and two nets into its pins after 20 passes and three antenna rounds; no database written
newberg_mgi_route_8,ba3b20c,newberg_mgi,route,-1.18,,-0.02,318,0,,,flow of newberg_mgi_route_7 with TopMetal2 16 um on 51.19 um and 10 um channel straps; placement and global route as in newberg_mgi_route_7; detailed routing clean after 5 passes in 16 minutes with 8 threads; drop before the ECO VDD 0.787% VSS 0.977% (signoff --only ir on the base layout)
newberg_mgi_eco_3,ba3b20c,newberg_mgi,eco,,,,,71,,,make eco-newberg_mgi on newberg_mgi_route_8 with the load repair of flow/newberg_mgi/eco_loads.tcl: 1744 cells changed; stopped with 71 shorts at u_ch2's north pins (chout_data[234] chout_data[236] cfg_rdata[78] into the partition's obstruction) and 1 antenna net after 20 passes three antenna rounds and two reroutes of the named nets; no database written
signoff_newberg_mgi_6,ba3b20c,newberg_mgi,signoff,-1.387,,0.027,318,,449420,21383,routed top of newberg_mgi_route_8 before its ECO (a copy of signoff/newberg_mgi.toml on the base layout; no bench coverage mutants drc); SIGNOFF FAIL (20 passed): antenna (101) slack electrical (55 slews; 18 loads; 3 clock roots at 16) clocks (10 clock pins at 358.9 ps); ir passes (VDD 0.787% VSS 0.977%); routing lvs gatesim equiv grid pass; power 383.5 mW
newberg_mgi_eco_4,f1c21d1,newberg_mgi,eco,,,,436,,,,make eco-newberg_mgi on newberg_mgi_route_8 with every signal net routed again: global overflow 436; detailed routing clean; 258 diodes and a clean reroute in the first antenna round; the second round's detailed route stalled at 20% of its third guide-tile pass for 27 minutes on one thread at 12 GB and was stopped
newberg_mgi_eco_5,ca75f0f,newberg_mgi,eco,-2.163,,0.003,436,0,,,make eco-newberg_mgi on newberg_mgi_route_8 with every signal net routed again and one antenna round: setup repair -1.387 to -0.936 on the estimate with 991 buffers and 247 hold buffers; 1744 cells changed; global overflow 436; detailed routing clean; 258 diodes; 12 antenna nets left; ECO's own extraction after: setup -2.163 hold +0.003 (fast) 19 slews 0 loads; the top's hand-off variant
signoff_newberg_mgi_7,ca75f0f,newberg_mgi,signoff,-2.486,,0.011,436,,467150,21383,"signoff/newberg_mgi.toml on the ECO variant of newberg_mgi_eco_5; all checks but bench coverage mutants drc (drc in a run of its own); SIGNOFF PARTIAL (20 passed): open antenna (12) slack (-2.486; 153 endpoints) clocks (port register skew 0.533 at u_correction/out_valid; clock-pin slew passes) electrical (22 slews, worst 2.89 ns at edge_diode_204/A; 7 loads; fanout passes); ir passes (VDD 0.788% VSS 0.978%); routing lvs gatesim equiv pass; power 384.6 mW"
newberg_mgi_cts_9a,dc46e8a,newberg_mgi,cts,-1.107,,,,,,,correction inputs registered; placement repair -0.61; after the tree's repair and chain removal -1.31 (flow estimate) into real_rounded (sum of four quarters; 45 gates); stopped in global routing
newberg_mgi_route_9b,4b51077,newberg_mgi,route,-2.78,,,,,,,quarters added in pairs over two stages; placement repair -0.07; the tree's setup repair reached -0.241 and its hold repair (578 buffers) left -5.22; -2.78 after the repair of global routing (flow estimate); stopped
newberg_mgi_route_9c,4b51077,newberg_mgi,route,-2.58,,-0.16,18810,,572286,29533,as newberg_mgi_route_9b with SYNTH_ARGS = -noabc (not committed): synthesized area 572286 against 493088 um2; tree repair -0.603 then -2.42 after 777 hold buffers; global-route wire 4.32 m; stopped
newberg_mgi_route_9,60bc85a,newberg_mgi,route,-2.51,,-0.03,531,4,,,setup-only repair after the tree (-0.56 after chain removal); global routing -1.00 before and -2.51 after its repair (flow estimate; 527 cells sized up and legalized); global-route wire 3.22 m; detailed routing ended after 20 passes with 4 markers (3 shorts to the supply) in 72 minutes with 8 threads
signoff_newberg_mgi_8,60bc85a,newberg_mgi,signoff,-4.637,,-0.080,531,4,456479,21825,routed top of newberg_mgi_route_9 before its ECO (a copy of signoff/newberg_mgi.toml on the base layout; no bench coverage mutants drc); SIGNOFF FAIL (18 passed): routing (3 shorts) lvs (2 shorts) antenna (128) slack (-4.637 real_high into real_rounded; 262 endpoints; hold -0.080 fast) electrical (53 slews; 29 loads; 4 clock roots at 16) clocks (21 clock pins at 537 ps); ir passes (VDD 0.787% VSS 0.978%); power 385.1 mW
newberg_mgi_eco_6,6e1ed50,newberg_mgi,eco,,,,,,,,make eco-newberg_mgi on newberg_mgi_route_9: 395 hold buffers; 85 rebuffer chains of 1076 cells taken out after the setup repair; the repair after that stopped with GRT-0703; no database written
signoff_newberg_mgi_bench_9,4b51077,newberg_mgi,bench,,,,,,,,"signoff run --only lock,design,bench,mutants,coverage on the RTL of the correction unit's new pipeline: bench 16 of 16; coverage 99.572% lines 99.175% branches; mutants 28 of 30 and 15 of 20 (survivors in runs/mutants.rst)"
signoff_mgi_channel_bench_9,4b51077,mgi_channel,bench,,,,,,,,"signoff run --only lock,design,bench,mutants,coverage: bench 14 of 14; coverage 100% lines and branches; mutants 28 of 30 and 20 of 20"
newberg_mgi_eco_7,247b396,newberg_mgi,eco,-1.806,,0.211,,,,,make eco-newberg_mgi on newberg_mgi_route_9 with the incremental route closed around the chain removal: setup repair -4.637 to -1.780 on the estimate with 1448 buffers and 395 hold buffers; 85 chains of 1076 cells out; -1.806 after the repair that follows; every signal net routed again; detailed routing stopped in its ninth pass with 2306 markers after the eighth; no database written
newberg_mgi_route_10,8cb4453,newberg_mgi,route,-0.83,,-0.10,1098,8,,,correction unit mapped on its own without the generic abc -fast step (Sklansky carry trees); placement repair +0.59; tree -0.66 (scenario bank 0 capture gate enable); global routing -0.11 before and -0.83 after its repair (758 hold endpoints; 29689 to 30724 cells); wire 3.28 m; detailed routing 20 passes in 27 min; 8 shorts of one net at u_ch1
newberg_mgi_eco_8,8cb4453,newberg_mgi,eco,,,,,,,,make eco-newberg_mgi on newberg_mgi_route_10: before -1.553 slow and hold -0.214 on sign-off's extraction; the repair stopped with GRT-0703 after 14 moves and the sizing-only repair after it stopped the same way; no database
newberg_mgi_eco_9,a1aa8b7,newberg_mgi,eco,,,,,,,,as newberg_mgi_eco_8 with the repair restarted inside a new incremental route: GRT-0703 again within a few moves three times; the sizing-only repair then stopped with GRT-0013 on a net merge; no database
newberg_mgi_eco_10,20299ea,newberg_mgi,eco,-1.619,,0.162,,,,,as newberg_mgi_eco_8 with the incremental route closed after GRT-0703: repair -1.445 (174 sized up; 38 buffers; 234 hold buffers); 1 chain of 3 cells out; -1.619 after (flow estimate; 3 setup violators); full route 20 passes with 19 markers (seventh pass single-threaded for 18 min); antenna round (127 nets) rerouted from 12575 markers and was stopped in its seventh pass after 28 min; no database
signoff_newberg_mgi_9,8cb4453,newberg_mgi,signoff,-1.553,-49.41,-0.141,1098,0,463950,23540,whole signoff run of newberg_mgi_route_10 before its ECO (a copy of signoff/newberg_mgi.toml on the base layout); SIGNOFF FAIL (23 passed): routing (8 shorts of net10524 at u_ch1) lvs (15 faults at u_ch1's edge) antenna (110) slack (setup at u_correction/g_gate[5] enable; hold -0.139 fast) clocks (19 clock pins over 150 ps at typ) electrical (50 slews; 8 loads; 3 roots at 16) levels; record errs on the copy's name; DRC 862 rules clean (74 min); IR VDD 0.790% VSS 0.982%; power 385.72 mW; bench 16/16; coverage 99.572/99.175%; mutants 28/30 and 14/20
newberg_mgi_eco_11,00fc92c,newberg_mgi,eco,-1.619,,0.162,,,,,as newberg_mgi_eco_10 (a second variant folder; seven threads) with a database written whatever markers remain: the same repair and full route (19 markers after 20 passes); the antenna round's route (127 nets; 12575 markers at its start) ran its seventh pass on one thread for 40 min and was stopped; no database
mgi_channel_cts_4,2c69707,mgi_channel,cts,0.10,,0.10,,,,,tree buffers 300 um apart and leaf balancing hook (73 leaves split; 1 delay buffer out; 267 delay cells; 103 weaker leaves); placed tree 1.750 to 2.028 ns slow (skew 0.278; insertion 1.684) and 0.835 to 1.058 ns fast (0.223); flow estimate after repair
mgi_channel_route_7,0b3f8cd,mgi_channel,route,0.02,,,0,0,,,route of the first leaf-balanced tree; not measured: split leaf nets had the same names as their buffers and the SPEF reader dropped their nodes (STA-1652)
mgi_channel_route_8,2c69707,mgi_channel,route,0.09,0.00,,0,0,,,route of mgi_channel_cts_4; flow SPEF: sinks 1.563 to 2.347 ns slow (skew 0.784; insertion 1.544) and 0.720 to 1.055 ns fast (0.335); u_regs/u_refl_gate 0.33 ns later than placed; no ECO or sign-off
newberg_mgi_cts_11a,d23e54f,newberg_mgi,cts,-0.67,,-0.92,,,,,working copy of the tree hook from 3_place.odb: far sinks behind repeaters from their old driver; fanout and clock-pin slew met; 13 ungated registers up to 1.0 ns late (slow) behind their repeaters
newberg_mgi_cts_11b,d23e54f,newberg_mgi,cts,-0.68,,-0.57,,,,,far sinks moved to near taps (164 of 165 groups); two-corner balance; top registers -0.207 to +0.170 ns (slow) and -0.088 to +0.184 ns (fast) around the partitions' mean register arrival
newberg_mgi_cts_11c,d23e54f,newberg_mgi,cts,-0.68,,-0.60,,,,,leaf nets balanced too with delay cells first; -0.091 to +0.179 ns (slow) and -0.084 to +0.188 ns (fast); 11 min 34 s
newberg_mgi_cts_11d,d23e54f,newberg_mgi,cts,-0.68,,-0.60,,,,29023,leaf nets with buffers only; -0.139 to +0.126 ns (slow) and -0.102 to +0.153 ns (fast); idle buffers left behind moved sinks
newberg_mgi_grt_11d,d23e54f,newberg_mgi,grt,0.10,,-0.12,907,,,30565,global-route stage on newberg_mgi_cts_11d (flow estimate): its hold repair found 594 endpoints (-0.535 ns; TNS -14.27 ns) against 758 (-0.604; -51.33) on newberg_mgi_route_10; 601 delay cells after it against 1045; setup +0.10 against -0.83
newberg_mgi_cts_11e,4a663fa,newberg_mgi,cts,-0.67,,-0.60,,,,28974,committed hook: 45 idle buffers out; no clock pin over 150 ps at typ (worst 62.7 ps); no clock driver over 8 loads; top registers -0.147 to +0.126 ns (slow) and -0.106 to +0.153 ns (fast); fast-corner hold -0.265 ns (161 endpoints); placement parasitics
newberg_mgi_grt_11e,4a663fa,newberg_mgi,grt,-0.01,,-0.10,891,,,30646,global-route stage on newberg_mgi_cts_11e (flow estimate): its hold repair found 632 endpoints (-0.537 ns; TNS -23.17 ns) against 758 (-0.604; -51.33) on newberg_mgi_route_10; 732 delay cells after it against 1045; setup -0.01 against -0.83
newberg_mgi_grt_eco_12,976d7b5,newberg_mgi,route,,,,2,,,,full global route of newberg_mgi_route_10's layout with every signal wire removed (not an ECO): flow adjustments (Metal2 0.3 Metal3 0.2 Metal4-5 0.1) 817 congested gcells 1276 overflow 62 inside a partition 23 guides of 3 nets inside a block; Metal3 0.1 Metal4-5 0.05: 32 and 35 and none; Metal3-5 at 0: 2 and 2 and none; antenna repair on that global route 116 or 126 nets to 0 in 35 or 26 s
newberg_mgi_eco_12,7465cef,newberg_mgi,eco,-1.619,,0.162,3,149,,,make eco-newberg_mgi NUM_CORES=6 on newberg_mgi_route_10 with antennas repaired on the full global route (117 nets to 0; 113 jumpers 14 diodes) and no spare capacity on Metal3-5: global overflow 3 (1361 before) and no guide inside a partition (102 gcells of 4 nets before); wire 3.188 m (3.445); one detailed route converged slowly (32271 980 529 158 149 markers after passes 0 6 9 13 14; Metal2 shorts most); stopped in pass 15 after 2 h; no database; setup and hold are the ECO's estimate before routing
mgi_channel_route_9,e5efff8,mgi_channel,route,-0.45,-0.45,-0.01,0,0,,,partition rebuilt from synthesis on the merged RTL (clock gate flush; early_rst_n) with the unchanged tree hook: placed tree 1.794 to 2.121 ns slow (210 delay cells; 183 weaker leaves); flow SPEF: sinks 1.723 to 2.177 ns slow (skew 0.454; insertion 1.649) and 0.788 to 1.043 ns fast (0.254); 0 routing and antenna violations
mgi_channel_eco_4,bb0f12a,mgi_channel,eco,0.278,,0.101,,,,,make eco-mgi_channel NUM_CORES=4 on mgi_channel_route_9 with the clock leaf balance on sign-off's extraction (ECO estimate): 8 gate buffers (later made conditional on 100 um of gate wire) 10 delay buffers out 140 delay cells; sinks 1.792 to 2.273 -> 1.745 to 2.140 ns slow (skew 0.481 -> 0.395) and 0.755 to 0.992 -> 0.721 to 0.940 ns fast (0.237 -> 0.219); no register clock pin buffered; routed arrivals and sign-off not read
mgi_channel_route_10,9800e9b,mgi_channel,route,0.05,,0.10,0,0,,,registered gate flush RTL with the leaf-balanced tree (make final-mgi_channel at 9800e9b); global route -2.79 ns before its repair; flow's antenna loop after detailed routing ran 5 times (74 min)
mgi_channel_eco_5,ebefd5b,mgi_channel,eco,-0.576,,0.234,,0,,,make abstract-mgi_channel: before -0.542/+0.103 on sign-off's extraction; repair stopped with GRT-0703 so the level was routed again in full; 13 clock-pin leaf buffers; one orphaned delay cell (hold15304); ECO's own extraction after
signoff_mgi_channel_8,2669313,mgi_channel,signoff,-0.032,,0.014,,0,773132,53762,whole run on mgi_channel_eco_5; SIGNOFF FAIL (25 passed): structure (hold15304) record; open slack (cfg_addr into cfg_rdata) clocks (8 pins over 150 ps typical) electrical (A_WEN 0.661 ns); IR 0.084%; power 85.7 mW
newberg_mgi_route_11,2669313,newberg_mgi,route,-0.39,-12.53,0.02,103,1,464200,23574,"registered flush RTL, tree hook of runs/newberg_mgi_cts_11.rst, strip adjustments 0.1/0.05, antennas on the global route; built on the partition's views before its ECO; one VDD short left after 18 passes"
signoff_newberg_mgi_10,d30c47e,newberg_mgi,signoff,-0.938,-29.84,-0.037,103,,464200,23574,newberg_mgi_route_11 with 192 clock nets renamed apart from their buffers; all but DRC bench coverage mutants; FAIL (19 passed): routing lvs (1 VDD short) antenna (47) slack electrical (76 slews 15 loads) levels; clocks pass; IR VDD 0.815% VSS 1.012%; power 397.8 mW
newberg_mgi_views_11,887d84a,newberg_mgi,views,,,,,,,,"LEF and Liberty views of newberg_mgi_route_11 before its ECO, with signoff_newberg_mgi_10's extraction and the partition views of mgi_channel_route_10; make read-views passes at slow typical and fast; the views' input checks are up to 0.42 ns optimistic against the layout"
newberg_mgi_eco_13,3b94453,newberg_mgi,eco,-0.194,,0.106,151,2,,,"ECO of newberg_mgi_route_11 (renamed copy) on sign-off's extraction, partition views of mgi_channel_route_10, 8 threads: repair -1.039 to -0.194 ns (ECO estimate); full route; stopped in detailed pass 16 with 2 markers (u_correction/_02820_ shorted to VDD beside a TopMetal1 via stack, as in newberg_mgi_route_11)"
mgi_channel_eco_6,3b94453,mgi_channel,eco,0.287,,0.271,,34,,,"ECO of mgi_channel_route_10 with the leaf balance on the extraction (skew 0.486 -> 0.328 ns slow on the estimate); incremental route kept the old guide of rejoined delaynet_32_clk: 17 shorts after 20 passes and 34 after the antenna round; stopped in its marker rounds"
mgi_channel_eco_7,acd258f,mgi_channel,eco,-0.230,,0.136,0,0,,,"as mgi_channel_eco_6 with a full route after the repair; 0 markers and 0 antenna nets; slacks are the ECO's own extraction; 78 min with 4 threads to the abstract"
newberg_mgi_eco_14,5382abb,newberg_mgi,eco,-0.110,,0.096,112,0,,,"as newberg_mgi_eco_13 with the top's clock balance on the extraction (top clk sinks 0.622 -> 0.468 ns slow; partition pins +0.05 to +0.17 ns from target after 1 or 2 delay cells); full route clean after 20 passes; 56 antenna nets left; slacks are the ECO's own extraction; 62 min with 8 threads"
signoff_mgi_channel_9,5382abb,mgi_channel,signoff,0.015,,0.011,,0,773615,53762,"whole run on mgi_channel_eco_7; SIGNOFF FAIL (25 passed) only on the pending rows of slack and structure, which no longer fail; open clocks (26 clock pins over 150 ps typical, worst 211.2 ps) electrical (A_DOUT[29] 64.08 fF) record; IR 0.079%; power 85.7 mW"
signoff_newberg_mgi_11,5382abb,newberg_mgi,signoff,-0.642,-3.02,0.032,,,470090,23574,"whole run on newberg_mgi_eco_14 (GDS merged with mgi_channel_eco_7's); SIGNOFF FAIL (24 passed): drc (one deck killed for memory, not judged) lvs and levels (no finished partition run in its folder at the time) record (old figures); open antenna (56) slack (real_low into real_rounded, 30 endpoints) electrical (29 slews 9 loads); hold clocks routing bench coverage mutants (27/30 16/20) pass"
signoff_newberg_mgi_11ir,5382abb,newberg_mgi,signoff,,,,,,,,"signoff run --only ir,power on newberg_mgi_eco_14 with signoff_mgi_channel_9's report back in the partition's folder: power 398.4 mW (each partition 85.7 mW), IR VDD 0.82% VSS 1.012%; both pass"
signoff_newberg_mgi_11drc,5382abb,newberg_mgi,signoff,,,,,,,,"signoff run --only drc,lvs,levels on newberg_mgi_eco_14 with signoff_mgi_channel_9's report back in the partition's folder: DRC passes (3 of 3, 54 min with 4 threads), LVS passes (11 of 11); levels open (partition run not PASS)"
newberg_mgi_eco_14a,81f945f,newberg_mgi,eco,,,,,0,,,"one diode-only antenna repair (repair_antennas -diode_only) on newberg_mgi_eco_14's finished database and one detailed route: 56 antenna nets to none with 104 diodes; 54 markers to none in 4 passes, 8 minutes with 5 threads"
newberg_mgi_eco_15,81f945f,newberg_mgi,eco,-0.372,,0.031,,0,,,"ECO of newberg_mgi_route_11 (as eco_14) with two diode-only antenna rounds and a buffer beside each SRAM input over 250 um from its driver (102 pins); 0 markers, 1 antenna net; ECO's own extraction at the RC corners: 6 slews (u_scen_ram0 A_DIN near pins, 0.77 ns) and 4 loads; 50 min with 6 threads; not a hand-off layout"
newberg_mgi_eco_16,e547fea,newberg_mgi,eco,-0.487,,-0.004,,0,,,"as newberg_mgi_eco_15 with every SRAM input on a net over 250 um buffered (151 pins) and three rounds: 0 markers, 0 antenna nets; 1 slew (0.63 ns) and 6 loads on its own extraction (three SRAM A_DOUT at 0.07 pF, diodes counted); hold -0.110 ns slow with the partitions' 0.84 early derate; 68 min with 4 threads; not a hand-off layout"
mgi_channel_route_11,e547fea,mgi_channel,route,,,,0,0,,,"clean-checkout make signoff (NUM_CORES=8): partition rebuilt from synthesis with the flow's RC-corner scaling; global route -1.55 ns before its repair and +0.07 ns after; detailed route clean, 19 min with 8 threads"
mgi_channel_eco_8,e547fea,mgi_channel,eco,0.235,,-0.064,,0,,,"ECO of mgi_channel_route_11 in the clean-checkout run: leaf skew 0.626 to 0.318 ns slow on the estimate; 0 markers, 0 antenna nets; 40 min with 8 threads; own extraction after: hold -0.064 ns fast (clock split buffer on g_shadow[0]), 99 slews"
signoff_mgi_channel_10,e547fea,mgi_channel,signoff,0.171,,-0.064,,0,773199,53762,"whole run in the clean-checkout make signoff on mgi_channel_eco_8; SIGNOFF FAIL (26 passed): slack (hold -0.064 ns fast on one scan link) and record (setup moved from +0.015 ns); open clocks (21 pins over 150 ps typical, worst 218.0 ps) electrical (2 A_DIN slews, 0.952 ns); IR VDD 0.074% VSS 0.098%; power 84.3 mW; DRC LVS antenna routing pass"
mgi_channel_eco_9,7fd289d,mgi_channel,eco,0.309,,-0.013,,0,,,"ECO of the clean-checkout build's routed partition with clock splits along the longer side and SRAM inputs buffered after the hold repair (233 pins): 0 markers, 0 antenna nets; own extraction: hold -0.013 ns fast on one scan link (-0.064 in mgi_channel_eco_8), no A_DIN slew; 31 min with 6 threads; a first attempt failed at its end because its script was edited while it ran; not a hand-off layout"
mgi_channel_route_12,531c9ac,mgi_channel,route,,,,0,0,,,"release run 2 (clean-checkout make signoff, NUM_CORES=10): partition rebuilt from synthesis; global route +0.02 ns setup after its repair; detailed route clean, 17 min with 10 threads"
mgi_channel_eco_10,531c9ac,mgi_channel,eco,0.256,,-0.070,,0,,,"ECO of mgi_channel_route_12 in release run 2: 2 clock nets split, 235 SRAM inputs buffered; 0 markers, 0 antenna nets; 35 min with 10 threads; own extraction after: hold -0.070 ns fast on the scan link into g_shadow[0].value[4] behind clock_split16030"
signoff_mgi_channel_11,531c9ac,mgi_channel,signoff,0.256,,-0.070,,0,777957,53762,"whole run in release run 2 on mgi_channel_eco_10; SIGNOFF FAIL (27 passed): electrical failed only on its stale pending row (no slew, load or fanout miss); open slack (hold -0.070 ns fast, 1 endpoint) and clocks (38 pins over 150 ps typical, worst 224.0 ps); record passes; IR VDD 0.069% VSS 0.092%; power 84.6 mW; DRC LVS antenna routing pass; 33 min with 10 threads"
signoff_mgi_channel_11p,4df5702,mgi_channel,signoff,0.256,,-0.070,,0,777957,53762,"whole run again on the layout of signoff_mgi_channel_11 with the stale electrical row removed from signoff/pending: SIGNOFF OPEN (28 passed; open slack, clocks)"
mgi_channel_eco_10h,3c853f5,mgi_channel,eco,0.083,,0.032,,0,,,"routed hold repair (flow/common/eco_hold.tcl) on mgi_channel_eco_10's database and extraction: 3 hold cells, hold -0.070 to +0.032 ns fast on the ECO's extraction, 0 markers, 0 antenna nets; 12 min with 4 threads; setup figure is the flow SDC's estimate"
signoff_mgi_channel_12h,3c853f5,mgi_channel,signoff,0.256,,0.001,,0,778006,53762,"whole run (4 threads) on mgi_channel_eco_10h, the routed hold repair of release run 2's partition: every check passes but clocks (38 pins over 150 ps typical, worst 230.8 ps, pending) and slack, which fails only on its pending row with nothing under it; hold +0.001 ns fast, +0.048 ns typical; IR VDD 0.069% VSS 0.092%; power 84.6 mW"
newberg_mgi_route_12,531c9ac,newberg_mgi,route,-0.24,,-0.18,323,872,,,"release run 2: top floorplan to base route on mgi_channel_eco_10's views; global route 323 edges of overflow (Metal3 100, Metal5 221), setup -0.24 ns on its estimate after the repair; base detailed route ended after its 6 passes with 872 markers, 55 min with 10 threads"
newberg_mgi_eco_17,531c9ac,newberg_mgi,eco,-0.340,,0.100,962,222,,,"ECO of newberg_mgi_route_12 in release run 2: setup -1.724 ns on sign-off's extraction before (650 endpoints), -0.340 ns on its estimate after its repair (1,277 cells changed); full global route 962 edges of overflow; detailed route 41,149 to 222 markers in 14 passes, the last two 13.6 and 19.1 min; stopped by hand at 02:36 in pass 15; 114 of the 178 markers of pass 13 at the east end (AXI nets against u_scen_ram1 and the supply on Metal4 and Metal2)"
mgi_channel_eco_11r,b3c6f75,mgi_channel,eco,0.279,,0.060,,0,,,"whole partition ECO with the committed scripts (eco.tcl on eco_nets.tcl, then eco_hold.tcl at 0.06 ns) on mgi_channel_route_12, variant beside the build: ECO 0 markers, hold -0.085 ns fast on 3 endpoints; routed repair 24 cells, hold +0.060 ns on its extraction, 0 markers, 0 antenna nets; 73 min with 4 threads"
signoff_mgi_channel_13r,b3c6f75,mgi_channel,signoff,0.367,,0.060,,0,778300,53762,"whole run (10 threads) on mgi_channel_eco_11r: SIGNOFF FAIL (27 passed): slack fails only on its pending row with nothing under it, record on setup moved from +0.171 ns; open clocks (20 pins over 150 ps typical, worst 215.3 ps); hold +0.060 ns fast, +0.116 ns typical; DRC LVS antenna routing IR pass; not a clean-checkout run"
mgi_channel_route_13,055afe6,mgi_channel,route,0.07,,0.10,0,0,,,"clean-checkout partition run (make signoff-run-mgi_channel NUM_CORES=6 in a fresh clone, empty build and HOME, 04:23 to 07:07 UTC): global route -1.98 ns before its repair and +0.07 ns after, no overflow; detailed route no marker"
mgi_channel_eco_12,055afe6,mgi_channel,eco,0.232,,0.062,,0,,,"ECO of mgi_channel_route_13 in that run: 480 cells changed, hold -0.051 ns at fast after it; routed hold repair 12 cells, +0.062 ns; 0 markers, 0 antenna nets (ECO's own extraction)"
signoff_mgi_channel_14,055afe6,mgi_channel,signoff,0.217,,0.062,,0,776766,53762,"whole run (6 threads) in that clean-checkout partition run: SIGNOFF FAIL (28 passed): slack fails only on its pending row with nothing under it; open clocks (30 pins over 150 ps typical, worst 199.9 ps); record, DRC, LVS, antenna, routing and electrical pass; IR VDD 0.073% VSS 0.096%; power 84.6 mW"
mgi_channel_route_14,a25020f,mgi_channel,route,0.02,,0.10,0,0,,,"tree hook with a leaf buffer beside each of 80 far sink groups, from release run 2's placement, 6 threads, worktree: sinks 1.936 to 2.251 ns at slow after the hook; global route +0.02 ns after its repair, no overflow; detailed route no marker"
mgi_channel_eco_13,a25020f,mgi_channel,eco,0.157,,0.061,,0,,,"ECO of mgi_channel_route_14: 638 cells changed, hold -0.017 ns at fast after it; routed hold repair 12 cells, +0.061 ns; 0 markers, 0 antenna nets (ECO's own extraction)"
signoff_mgi_channel_15,a25020f,mgi_channel,signoff,0.242,,0.027,,0,784879,53762,"whole run (6 threads) on mgi_channel_eco_13: SIGNOFF FAIL (27 passed): slack and clocks fail only on their pending rows with nothing under them, record on power (86.3 mW against the recorded 84.3 mW); no clock pin over 150 ps typical (worst 64.7 ps); IR VDD 0.091% VSS 0.090%; not a clean-checkout run"
newberg_mgi_route_13,8133ba0,newberg_mgi,grt,0.02,,-0.01,0,,,,"AXI pins below bank 1, from the floorplan on, on release run 2's synthesis and partition views, 4 threads, worktree: host interface cells at x 3,869 to 4,444 um (10% to 90%); global route no overflow, 3.10 m; setup -0.45 ns before its repair and +0.02 ns after"
newberg_mgi_route_14,5200e12,newberg_mgi,route,0.08,,0.06,0,4,,,"adds the axi_clk port buffer and the root's delay cells beside the root buffer, from the tree on: global route no overflow, setup -0.41 ns before its repair and +0.08 ns after; base detailed route 6 passes to 4 markers, 45 min with 4 threads; sign-off's extraction before the ECO read -0.200 ns setup (31 endpoints), 3 slews and 3 loads"
newberg_mgi_eco_18,5200e12,newberg_mgi,eco,-0.317,,0.010,0,0,,,"ECO of newberg_mgi_route_14, 8 threads, 100 min: 461 cells changed, +0.248 ns on its estimate after the repair, no GRT-0703; full global route no overflow, no guide inside a partition; antennas on the global route 80 jumpers and 7 diodes; detailed route 22,580 to 0 markers in 11 passes; three diode rounds for 75, 9 and 3 nets (123, 19 and 7 diodes), each route ending clean, the second's last pass 25.6 min; 1 antenna net left; setup -0.317 ns (6 endpoints) and hold +0.010 ns at fast on its own extraction after"
signoff_mgi_channel_16,da83376,mgi_channel,signoff,0.242,,0.027,,0,784879,53762,"whole run with --record (8 threads) on mgi_channel_eco_13 after the partition's pending rows went: SIGNOFF PASS (29 passed; record not applicable while recording); renews the partition's rows of runs/signoff.csv; not a clean-checkout run"
newberg_mgi_eco_19,9c35922,newberg_mgi,eco,0.043,,0.009,,0,,,"routed repair (eco_hold.tcl with ECO_ROUTED_SETUP_MARGIN 0.3) on newberg_mgi_eco_18, 6 threads, 11 min: 9 SRAM input buffers, 1 flop sized up for its load, 13 buffers and 46 cells sized up; changed nets routed 1,191 to 0 markers in 4 passes; diode round 2 diodes, 25 to 0 markers; setup +0.043 ns and hold +0.009 ns at fast on its own extraction, no slew, load or antenna net. Two earlier tries at 0.1 ns: DRT-0352 in the diode round, then -0.073 ns with 9 slews and 1 load"
signoff_newberg_mgi_13p,9c35922,newberg_mgi,signoff,0.195,,0.009,,0,,,"--only slack,electrical,antenna,routing,clocks (6 threads) on newberg_mgi_eco_19: setup +0.195 ns at slow, hold +0.009 ns; slack and antenna fail only on their pending rows with nothing under them; electrical 1 load (u_scen_ram0 A_DOUT[18] 64.06 fF against 64); routing and clocks pass. Rerun with the rows updated: slack and antenna pass, electrical open"
signoff_newberg_mgi_12,5200e12,newberg_mgi,signoff,-0.317,,,,,,,"whole run with --record (8 threads) on newberg_mgi_eco_18, started 07:36 UTC, not ended at landing (DRC decks still running after two hours): printed setup -0.317 ns at slow (6 of 6,108 endpoints, u_regs/state[2] into u_axi/bresp[0]), 9 slews at bank 0's A_BIST_DIN (0.631 ns), 1 load (328.8 fF), 1 antenna net; hold, clocks, routing, IR (VDD 0.17% VSS 0.20%), power, bench, coverage, mutants, gatesim, equiv, rtl pass; DRC, LVS and record not known"
mgi_channel_route_15,9a3c59d,mgi_channel,route,0.05,,0.10,,0,,,"release run 3 (runs/release_3.rst), clean checkout, 10 threads: first layout with the fading port's copy of entries 0 to 3; global route 3.02 m, setup -2.00 ns before its repair; detailed route 18,252 to 0 markers in 42 min"
mgi_channel_eco_14,9a3c59d,mgi_channel,eco,0.141,,0.060,,0,,,"ECO of mgi_channel_route_15 in release run 3: before -0.071 ns setup and -0.075 ns hold at fast; 723 cells changed; full detailed route 18,450 to 0 markers, no antenna net; routed hold repair to +0.060 ns at fast on its own extraction"
signoff_mgi_channel_17,9a3c59d,mgi_channel,signoff,0.081,,0.060,,0,801260,54574,"whole run in release run 3 on mgi_channel_eco_14: SIGNOFF FAIL only on record (cell area, setup and timed endpoints moved by the RTL change); DRC, LVS, IR 0.098%, power 87.8 mW, clock skew 0.456 ns, bench, coverage, mutants 90% and 95%, gatesim, equiv pass"
newberg_mgi_route_15,9a3c59d,newberg_mgi,grt,-2.11,,-0.39,553,,,,"release run 3 top: global route 553 overflowing gcell edges (219 Metal3, 329 Metal5), 3.83 m; setup -1.30 ns before the repair, -0.17 ns after, -2.11 ns once the changed nets were routed again; host interface, sequencer and configuration master placed from x 2,221 um; base detailed route not ended when the session closed"
signoff_mgi_channel_17r,9a3c59d,mgi_channel,signoff,0.081,,0.060,,,801259,54574,"--only size,placement,slack,constrained --record on mgi_channel_eco_14: renews the partition's rows of runs/signoff.csv (cell area, setup, hold, synthesized cells, timed endpoints)"
signoff_mgi_channel_18,9a3c59d,mgi_channel,signoff,0.081,,0.060,,0,801259,54574,"whole run (8 threads) on mgi_channel_eco_14 of release run 3 after the record was renewed: SIGNOFF PASS mgi_channel, 30 passed; not a make signoff of both levels"
newberg_mgi_route_16,592f4f1,newberg_mgi,grt,0.10,,0.02,0,,,,"worktree, 4 threads, on the partition's tree views (PARTITION_STAGE=4_cts) of release run 4: placed without the reserved clk/axi_clk skew, AXI slave median x 4,230 um (3,174 in newberg_mgi_route_15), setup +0.16 ns after the placement repair; tree repair with the reservation -0.39 to +0.10 ns; global route no overflow, 3.12 m, setup +0.10 ns and hold +0.02 ns after its repair"
mgi_channel_route_16,592f4f1,mgi_channel,route,0.05,,0.10,,0,,,"release run 4 (runs/release_4.rst), clean checkout, 10 threads: inputs of every partition stage as in release run 3, on another machine; global route 3.02 m, setup -2.09 ns before its repair (-2.00 in release run 3); detailed route 18,462 markers to none in 24 min"
mgi_channel_eco_15,592f4f1,mgi_channel,eco,,,,,,,,"ECO of mgi_channel_route_16: a repair stopped by GRT-0703 left u_delay_ram/place15223 with no signal pin connected; the orphan removal took it out before the slew repair after the hold repair, which stopped with ORD-2018; the orphan removal now runs after detailed routing (6382f61)"
mgi_channel_eco_16,6382f61,mgi_channel,eco,-0.252,,0.060,,0,,,"ECO of mgi_channel_route_16 with the orphan removal after routing: before -0.149 ns setup and -0.094 ns hold at slow; full detailed route to none; routed hold repair to +0.060 ns at fast; setup -0.252 ns at slow and 68 slews on its own extraction, a sg13g2_buf_1 of the ECO's fanout repair driving 190 fF with 1.21 ns; 1 antenna net"
mgi_channel_eco_17,b3ad3da,mgi_channel,eco,-0.358,,0.063,,0,,,"ECO again with the routed repair of slew, load and setup to 0.2 ns and drivers over the slew limit sized up: this run's full route read -0.358 ns before that repair; the repair met 0.242 ns on placement estimates and read -0.358 ns and 24 slews once routed, on the path from sample_q_1[9] through five buffers of 140 to 220 fF into the direct path's multiplier; the hand-off of release run 4"
newberg_mgi_route_17,592f4f1,newberg_mgi,route,0.09,,0.09,0,5,,,"release run 4 top on the partition's routed base (mgi_channel_route_16): AXI slave median x 4,245 um; placement repair +0.12 ns; tree repair with the reservation -1.44 to -0.07 ns, hold -0.46 ns; global route no overflow, 3.13 m, setup and hold +0.09 ns after its repair; base detailed route 22,780 to 5 markers in its 6 passes (22 min)"
signoff_mgi_channel_19,b3ad3da,mgi_channel,signoff,-0.358,,0.069,,0,801691,54574,"whole run in release run 4 on mgi_channel_eco_17: SIGNOFF FAIL on slack (setup -0.358 ns at slow, 7 of 7,233 endpoints, -1.567 ns in all, sample_q_1[9] into u_direct_path/u_multiply_im/product_high[18]) and on record (that setup against +0.081 ns); DRC, LVS, antenna, routing, electrical, clocks (skew 0.480 ns, insertion 2.07 ns, clock pin slew 73.2 ps), IR 0.094% (1.131 mV), power 87.8 mW, bench, coverage, mutants 90% and 95%, gatesim, equiv pass; hold +0.069 ns at fast"
newberg_mgi_eco_20,b3ad3da,newberg_mgi,eco,-0.054,,0.015,,0,,,"release run 4 top ECO of newberg_mgi_route_17 on mgi_channel_eco_17's views: before -0.773 ns setup and -0.002 ns hold on sign-off's extraction; repair +0.193 ns on estimates; full detailed route to no marker; routed repair 62 cells, no antenna net; its own extraction -0.054 ns on one endpoint, hold +0.015 ns, no slew, one load (fanout14487, a sg13g2_buf_1 of the routed repair)"
signoff_newberg_mgi_14,b3ad3da,newberg_mgi,signoff,0.137,,0.015,,0,481511,23538,"whole run in release run 4 on newberg_mgi_eco_20: SIGNOFF FAIL on ir (VDD 0.970%, VSS 1.771% against 1.1% at u_ch0), electrical (fanout14487/X 321.7 fF against 300 fF), levels (partition FAIL) and record; setup +0.137 ns slow, hold +0.015 ns fast, DRC, LVS, antenna, routing, clocks, power 407.8 mW, bench, coverage, mutants, gatesim, equiv pass"
mgi_channel_eco_18,1a4c9ea,mgi_channel,eco,0.208,,0.062,,0,,,"ECO of mgi_channel_route_16 again with the routed repair sizing on the extraction first and no sg13g2_buf_1 among its new cells: before -0.149 ns setup and -0.094 ns hold; full route -0.315 ns and 60 slews before the routed repair; after it +0.208 ns setup, hold +0.062 ns at fast, 8 slews on its own extraction; no marker, no antenna net"
signoff_mgi_channel_20,1a4c9ea,mgi_channel,signoff,0.300,,0.062,,0,801373,54574,"whole run on mgi_channel_eco_18: SIGNOFF FAIL on record only (setup +0.300 ns against +0.081 ns recorded); every other check passes: no slew or load over (worst A_MEN 0.479 ns), IR VDD 0.073% VSS 0.096% (1.15 mV), power 87.7 mW, port skew 0.151 ns at slow, DRC, LVS, antenna, routing, bench, coverage, mutants, gatesim, equiv"
signoff_mgi_channel_21,ececeba,mgi_channel,signoff,0.300,,0.062,,0,801373,54574,"whole run on mgi_channel_eco_18 with the partition's figures of runs/signoff.csv renewed from signoff_mgi_channel_20: SIGNOFF PASS mgi_channel, 30 passed"
newberg_mgi_route_18,e2bfa72,newberg_mgi,route,0.09,,0.09,0,8,,,"release run 5 top with the grid of design review F6 (stubs of both rails at the die edge, TopMetal1 bridges under the gaps, 62 partition VSS pins extended to the south strap) on mgi_channel_route_16's views: placement, tree and global route as newberg_mgi_route_17 (no overflow, 3.13 m, setup and hold +0.09 ns after the repair); base detailed route to 8 markers"
newberg_mgi_eco_21,e2bfa72,newberg_mgi,eco,-0.060,,-0.024,,0,,,"ECO of newberg_mgi_route_18 on mgi_channel_eco_18's views: before -0.829 ns setup, -0.020 ns hold at fast; 646 cells changed, +0.105 ns on estimates; full route to no marker and no antenna net; routed repair (no sg13g2_buf_1) took setup from -0.406 to -0.060 ns on one endpoint and buffered one SRAM input; hold -0.024 ns at slow on one endpoint (the top sets no routed hold margin); one load over, at bank 0's A_DOUT[54]"
signoff_newberg_mgi_15,ececeba,newberg_mgi,signoff,-0.060,,-0.024,,240,481320,23538,"whole run in release run 5 on newberg_mgi_eco_21: SIGNOFF FAIL on slack (setup -0.060 ns at slow on 1 of 6,108 endpoints in the correction unit; hold -0.024 ns at slow on 1 endpoint in the BIST controller), electrical (bank 0's A_DOUT[54] 67.55 fF against 64), drc (128 TV2.a and 112 TV2.b at the pin extensions' TopVia2 arrays on the south VSS strap) and record; IR VDD 0.97% (11.7 mV) and VSS 0.94% (11.3 mV) fed at the supply taps, power 407.4 mW, LVS, routing, antenna, clocks, levels, bench, coverage, mutants 90% and 75%, gatesim, equiv pass"
own_checks_release_5,ececeba,newberg_mgi,own,-0.060,,-0.024,,,,,"own checks on mgi_channel_eco_18 and newberg_mgi_eco_21: scan, reset states, netlist BIST (5,386 cycles), power ratio (idle 11.2%, virus 108.2%), utilization, TM2.bR pass; flat timing fails at slow on the top's two paths; flat clock arrival fails at slow (skew 0.751 ns against 0.7, insertion 4.700 ns; fast 0.342 and 2.074 ns); make clock-pin-skew: axi_clk late by up to 0.211 ns and early by up to 0.264 ns at fast, 0.496 and 0.772 ns at slow"
