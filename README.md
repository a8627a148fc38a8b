# Newberg-MGI

Newberg-MGI is the multipath and glint injector of a monopulse radar target
simulator. It takes four target streams from the range/Doppler generator, adds
to each a direct scatterer, a specular image behind a programmed delay and a
diffuse tap with its own Rayleigh fading, forms sum, azimuth and elevation
contributions, sums the four channels coherently, corrects the receiver
imbalance on both difference outputs and drives three 16-bit I/Q streams to
the DAC interface at 140 MHz. It is built in IHP SG13G2 as two levels: the
channel partition `mgi_channel`, hardened once and placed four times, and the
top `newberg_mgi` with the scenario sequencer, AXI4-Lite, memory BIST and a
JTAG TAP.

![Placement of newberg_mgi](doc/images/newberg_mgi_placed.png)

The top after placement: four partitions (green) in one row along the south
edge, the scenario SRAMs (red) at both ends of the north strip and the top's
own logic (blue) between them, sparse under the SRAMs. The two western
partitions are mirrored, so that no partition's pins lie under an SRAM. The
picture is drawn by `scripts/layout_picture.py` (`make picture`);
`doc/images` also holds the partition, with its delay line in the south and
its reflection and fading tables stacked at the west edge above it.

The design is **not signed off**, and release 1.0 has not been made.

The second `make signoff` from a clean checkout (`runs/release_2.rst`,
commit `531c9ac`, one start) rebuilt the partition from synthesis. In its
sign-off (`signoff_mgi_channel_11`) setup passes by 0.256 ns, no slew, load
or fanout misses, and DRC, LVS, antennas, routing, IR drop (0.092%) and the
record pass. The partition stays open on hold, -0.070 ns at the fast corner on one scan link
behind a clock split buffer of the ECO, and on `clocks`, 38 register clock
pins over 150 ps at the typical corner (worst 224.0 ps). The run read the
`electrical` row of `signoff/pending`, which had nothing left under it, as
a failure; with that row removed the same layout is SIGNOFF OPEN
(`signoff_mgi_channel_11p`). A hold repair on the routed ECO, added after
the run (`flow/common/eco_hold.tcl`), met that hold on the same layout
(+0.001 ns at fast, `signoff_mgi_channel_12h`), leaving only `clocks`. A
whole partition ECO with the committed scripts and a 0.06 ns margin then
read hold +0.060 ns at fast and 20 clock pins over 150 ps
(`signoff_mgi_channel_13r`); neither layout is from a clean-checkout run.

The top of that run did not finish. Its ECO started from -1.724 ns of
setup on sign-off's extraction, against -0.24 ns on the global route's
estimate, changed 1,277 cells, and its full global route overflowed 962
gcell edges. Its detailed route was stopped after 14 passes with 222
markers, most of them AXI nets shorted against scenario bank 1 and the
supply at the east end. So this run has no top sign-off, no own check and
no views, and release 1.0 was not made.

The table below is still that of the previous round, on the finished ECOs
`mgi_channel_eco_7` and `newberg_mgi_eco_14`. There the partition passed
every sign-off check but `clocks` and `electrical`, with setup and hold met;
the top missed setup at the slow corner by 0.642 ns in the correction unit's
final sum and left 56 antenna nets and 29 slews at scenario bank 0's data
pins, with its hold, clocks, routing, DRC, LVS and IR drop passing and the
flat core-clock skew within 0.7 ns. The top's ECO now takes diode-only
antenna rounds after its detailed route and buffers SRAM inputs on long
nets; on the routed layout of `newberg_mgi_route_11` that left no antenna
net and one slew (`runs/newberg_mgi_eco_15.rst`, not a hand-off layout).
The run records are `runs/mgi_channel_eco_7.rst` and
`runs/newberg_mgi_eco_14.rst`, and the closure classes stand in the design
review. The RTL is frozen (see the specification's section RTL freeze); the
changes after the freeze are the gating of idle register groups (L5), the
correction unit's pipeline (L8) and the registered gate flush (L13), each
with its reason in the design review.

![The top after its ECO](doc/images/newberg_mgi_eco.png)

The top of `newberg_mgi_eco_14` after its ECO, drawn the same way from the
routed database.

## Targets and results

Figures are from the partition's ECO `mgi_channel_eco_7` (sign-off
`signoff_mgi_channel_9`, a whole run at commit `5382abb`) and the top's ECO
`newberg_mgi_eco_14` (sign-off `signoff_newberg_mgi_11`, a whole run at
commit `5382abb` with the top's pending rows of that commit; its `ir` and
`power` again in `signoff_newberg_mgi_11ir`, below), and from the own checks on the final netlists and SPEF of both. All runs are listed in
`runs/runs.csv`. The outline is the frozen one (die 4,462.08 x 1,769.04 um,
partition 1,092.00 x 1,515.78 um). Timing is at slow_1p08V_125C and
fast_1p32V_m40C, with 5% OCV, 0.21 ns of setup uncertainty, and the kit's RC
corners (capacitance 1.12 times at slow and 0.88 times at fast). The flat
checks were timed at those RC corners after the run; at nominal capacitance
they had read the top's setup 0.34 ns better.

| target | requirement | measured | run |
|---|---|---|---|
| throughput | one sample per cycle on every stream | 100% (`bench_throughput_pct`) | `signoff` bench |
| latency beyond the image delay | at most 24 cycles, equal in all channels | 20 cycles (`bench_latency_cycles`) | `signoff` bench |
| bench on the RTL | every run passes, at both levels | 14 of 14 as `dut.u_ch0` to `u_ch3`, 16 of 16 at the top | `signoff` bench |
| coverage | 90% of lines and branches | partition 100% and 100%; top 99.57% and 99.17% | `signoff` coverage |
| mutants | 26 of 30 and 14 of 20 | partition 26 of 30 and 19 of 20; top 27 of 30 and 16 of 20 (90% and 80%); the survivors and why no port shows them are in `runs/mutants.rst` | `signoff` mutants |
| bench on the netlists | every run from random starts | passes at both levels | `signoff` gatesim |
| equivalence, RTL against netlist, structure, crossings | pass | pass at both levels | `signoff` |
| setup and hold, every mode, slow and fast | met | partition setup +0.015 ns, hold +0.011 ns; top setup -0.642 ns at slow (30 of 6,108 endpoints, 3.02 ns in all, the correction unit's `real_low` into `real_rounded`), hold met at both corners | `signoff` slack |
| flat timing over both levels | met | func setup -0.642 ns slow (the same path), hold +0.096 ns slow and +0.032 ns fast; shift setup met, same hold | `make check-flat-timing` |
| core-clock insertion and skew, flat | at most 5.1 ns and 0.7 ns | 4.421 ns and 0.664 ns (slow), 1.963 ns and 0.346 ns (fast) | `make check-clock-arrival` |
| partition insertion (plan) | 1.4 +/- 0.15 ns, skew 0.3 ns | mean 1.627 ns, skew 0.452 ns (slow); 0.728 ns and 0.224 ns (fast) | `make check-clock-arrival` |
| partition clock pins (plan) | within 0.1 ns | 0.212 ns apart (slow), 0.122 ns (fast); the top registers stand -0.122 to +0.331 ns from the partitions' pins plus insertion (slow) | `make check-clock-arrival` |
| static IR drop at the virus power | 0.5% partition, 1.1% top | partition 0.079% (0.95 mV); top VDD 0.82% (9.79 mV), VSS 1.012% (12.1 mV), at 398.4 mW (`signoff_newberg_mgi_11ir`, below) | `signoff` ir |
| idle power | at most 15% of full load | 10.4% (33.7 of 324.0 mW, typical corner) | `make check-power` |
| virus power | at least the sustained workload's | 108.6% (351.7 mW) | `make check-power` |
| BIST through the TAP on the final netlists | passes on all 14 SRAMs | passes, done after 5,386 cycles | `make check-netlist-bist` |
| scan shift through every chain | every chain, final netlists | partition 4 chains of 833 and 834; top 4 chains of 3,961 and 3,965 and one of 92; all pass | `make check-scan-LEVEL` |
| routing | clean | no marker and no open at either level | `signoff` routing |
| antennas | clean | partition clean; top 56 nets | `signoff` antenna |
| DRC and LVS | clean | clean at both levels; the top's from `signoff_newberg_mgi_11drc` (`--only drc,lvs,levels` with the partition's report back in its folder), since one DRC deck of `signoff_newberg_mgi_11` was killed for memory | `signoff` drc, lvs |
| TopMetal2 spacing (TM2.bR) | 5 um | no violation (69 straps) | `make check-topmetal2` |
| utilization of own area | 52% partition, 54% top at the start | partition 53.4% start and 59.1% final; top 57.2% start and 67.0% final | `make check-utilization` |
| partition cells (synthesized) | at most 54,000 (1.5 times 36,000) | 53,762 | `signoff` size |

The maps of the drop at the virus power are in `doc/images`: `ir_before_*`
from the first grids (`runs/signoff_1.rst`) and `ir_after_*` from
`signoff_mgi_channel_7` and `signoff_newberg_mgi_6`, both drawn by
`scripts/ir_map.py` from the sign-off run's `ir` folder.

`DIFFUSE_TAPS` is 1. At one tap the partition synthesizes to about 52,000
logic cells, and two taps add about 10,500 more, so one tap is the value
nearest the planned 18,000. The partition is nearly three times the
requirements' estimate, because its 19 multipliers are built without a
full-adder cell.

## What is open

Every miss of the sign-off runs stands in `signoff/pending` with its figure,
and the closure classes C1 to C12 in the design review say what was tried.
In short:

- No `make signoff` from a clean checkout has yet run to its end. In
  release run 2 (`runs/release_2.rst`) the top's ECO did not finish its
  detailed route (C7, C10): 222 markers after 14 passes, 114 of them at
  the east end, where the AXI nets pass bank 1 on their way from the pins.
- Partition hold in that run: -0.070 ns at fast on the scan link
  `u_regs/g_shadow[4].value[4]` into `g_shadow[0].value[4]`, behind the
  ECO's clock split buffer, because the ECO repairs hold before its full
  route (C2). The routed hold repair added since met it on that layout
  (`signoff_mgi_channel_12h`); it is in no clean-checkout run yet.
- Partition clock pins: 38 over 150 ps at typical in that run (21 in
  release run 1), and its skew was 0.452 ns at slow against the plan's
  0.3 ns in `mgi_channel_eco_7`. The four partition clock pins stood 0.21 ns
  apart against 0.1 ns.
- Top setup at slow, -0.642 ns in the correction unit's final sum
  (`real_low` into `real_rounded`) in `newberg_mgi_eco_14`. That layout was
  built with nominal capacitance; the flow now scales it at each corner as
  sign-off does, and the top of the clean-checkout run is the first layout
  built so.
- Top antennas and slews: 56 nets and 29 slews at scenario bank 0's
  `A_DIN` in `newberg_mgi_eco_14`. The ECO's new antenna rounds and SRAM
  input buffers left none and one on the same routed layout
  (`newberg_mgi_eco_16`), but three SRAM outputs then read 0.07 pF against
  0.064 pF, since sign-off counts the new diodes as load. No sign-off run of
  that layout was made.
- The partition's timing views carry one arc for each output (C3), and the
  top's ECO keeps its 0.84 derate of the partitions' early delays.
- In the previous round the runs overlapped and cost three of the top's
  checks (one DRC deck killed for memory, and a partition run folder
  emptied under the top's run); `drc`, `lvs`, `ir` and `power` were run
  again with `--only` (`signoff_newberg_mgi_11ir`,
  `signoff_newberg_mgi_11drc`) and pass there.
- The diodes at the partitions' edges were not checked with a stricter
  antenna deck.
- Mutants that survive the bench (`runs/mutants.rst`): four change only how
  often clocks run while idle; sign-off's bench may not look inside the
  design, so `make check-idle-gates` covers them as an own check.

## Using the repository

Tools that the project needs, all installed on the build machine: `signoff`
(the project's sign-off command; only its SIGNOFF PASS counts as signed
off), OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in slang
front end), Verilator, Icarus Verilog, OpenSTA, KLayout with its Python
module, Python 3 with pytest, and the IHP SG13G2 PDK in `$PDK_ROOT`.

The test command is

    make ci

which `.ci/run` calls in CI. It runs the reference model's unit tests and the
check of the committed vector cases, the bench with mutants and coverage at
both levels (`signoff run ... --only lock,design,bench,mutants,coverage`),
the partition through placement with the floorplan and placement checks,
`signoff run --early` at both levels, the four-state reset simulation, and
the bad cases on which the own checks must fail.

| target | does |
|---|---|
| `make synth-LEVEL` ... `make final-LEVEL` | the flow of `mgi_channel` or `newberg_mgi` by stage: synth, floorplan, gpl, place, cts, route, final (GDS) |
| `make parasitics-LEVEL` | sign-off's extraction of the routed level at each corner, the input of its ECO |
| `make eco-LEVEL` | setup, hold, slew, load, clock-pin and antenna repair on the routed database with sign-off's extraction, as the variant `eco`, which is the level's hand-off; the partition then repairs hold once more on the routed ECO (`flow/common/eco_hold.tcl`) |
| `make abstract-mgi_channel` | the partition's LEF and its Liberty views, one corner a session |
| `make views-LEVEL` | hand-off views in `build/views/LEVEL`: database, GDS, LVS netlist, netlist, LEF, Liberty and SPEF at the slow, typical and fast corners, and the SDC of each mode |
| `make signoff` | every level from the current checkout to GDS, `signoff run` of both and every own check; the partition's sign-off runs while the top is built and the own checks beside the top's sign-off (`SIGNOFF_JOBS`, default 3, make jobs side by side; `NUM_CORES` threads each) |
| `make bench` | `signoff` bench, mutants and coverage at both levels |
| `make signoff-early` | early sign-off of both levels |
| `make picture` | the placement pictures in `doc/images` |
| `make picture-finished` | the picture of the top after its ECO, `doc/images/newberg_mgi_eco.png`, from its finished database |
| `make strip-crossings` | nets across vertical cuts of the top's north strip, by group, from a routed or globally routed database |
| `make pin-table` | the top's pin table, `doc/generated/newberg_mgi_pins.rst`, from the routed database `PIN_DATABASE` of the run `PIN_RUN`; fails on a port without a pin or a pin off the die edge |
| `make read-views` | the top's LEF and `CORNER`'s Liberty view in `VIEWS_DIR` read back in a wrapper of their own and timed with the func SDC: each port group's budget and slack, and the window of neighbour clock arrivals (`VIEWS_RUN` names the run) |
| `make test-pin-table-fault`, `test-read-views-fault` | the bad cases of the two targets above |

The own checks cover what `signoff` does not measure. Each fails when it
cannot run, and each has a bad case on which it is shown failing.

| target | checks |
|---|---|
| `make check-scan-LEVEL` | a pattern shifted through every scan chain of the final netlist (Icarus) |
| `make check-reset-states` | no control output unknown after reset, four-state RTL simulation (Icarus) |
| `make check-netlist-bist` | memory BIST through the TAP passing on all 14 SRAMs, final netlists of both levels |
| `make check-power` | idle standard-cell power at most 15% of the sustained workload, virus power at least the workload's |
| `make check-flat-timing` | setup and hold across the hierarchy, both modes, slow and fast corners |
| `make check-clock-arrival` | core-clock insertion at most 5.1 ns and skew at most 0.7 ns, flat over both levels |
| `make check-utilization` | utilization of each level's own area |
| `make check-topmetal2` | TopMetal2 spacing (TM2.bR) on the top's GDS |
| `make check-idle-gates` | no clock gate opens while the block is idle, judged from the top's ports, in the top's bench runs on the RTL (Verilator, kit cell models) |
| `make test-checks`, `test-scan-fault`, `test-reset-states-fault`, `test-netlist-bist-fault`, `test-power-fault`, `test-layout-checks`, `test-idle-gates-fault` | the bad cases |
| `make own-check-faults` | every bad case above, with those of the pin table and of the views' read-back (after `make views-newberg_mgi`), on the finished levels |

No SDC uses `set_max_transition -clock_path`, so no clock-pin slew check of
our own is needed. A stage reruns when the content of its inputs changes.
Outputs go to `build/`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `newberg_mgi.f` and `mgi_channel.f` list them in order |
| `tb/` | the self-checking testbench, and the harnesses of the own netlist and reset simulations |
| `model/` | the bit-exact Python reference model, its tests and the vector generator |
| `tests/cases/` | generated vector cases and the bad inputs of the own checks |
| `constraints/` | SDC for `func` and `shift` at both levels, and the flow's SDC with the test inputs free |
| `flow/` | OpenROAD-flow-scripts configuration and hooks |
| `scripts/` | own checks and flow scripts |
| `mk/` | the make targets of the own checks |
| `signoff/` | sign-off configuration, with the specification's limits |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, design review and integration notes; `doc/generated` holds the pin table that `make pin-table` writes |
| `runs/` | the run table and a record of each run that decided something |
