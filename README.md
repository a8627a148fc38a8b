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

The design is **not signed off**, and release 1.0 has not been made. No
`make signoff` from a clean checkout has yet finished both levels.

The current RTL and grid carry the repairs of design review F1 to F5: each
diffuse tap restarts from a copy of fading entries 0 to 3 instead of
fetching them while the restart is armed, the output register is cleared by
the core reset, a `CONTROL` write during BIST is refused, VDD reaches the
die edge through the outer TopMetal2 strap at every supply tap, and the
func constraints reserve 0.15 ns of skew between the `clk` and `axi_clk`
pins. Every layout figure from before commit `7df4fdd` is of the earlier
RTL and grid.

Release run 3 (`runs/release_3.rst`) is the first clean-checkout
`make signoff` of this design, at `9a3c59d`. Its partition
(`signoff_mgi_channel_17`) passes every sign-off check except `record`,
which failed because the repairs moved the recorded figures (cell area
801,260 against 784,880 um2, 540 more timed endpoints, setup +0.081 ns
against +0.242 ns). Setup is +0.081 ns at slow and hold +0.060 ns at fast,
IR drop 0.098%, and the bench, coverage, mutants, gate simulation,
equivalence, DRC and LVS pass. The partition's rows of `runs/signoff.csv`
were renewed from that database with `--record`, and a whole sign-off run
on the same database then gave SIGNOFF PASS (`signoff_mgi_channel_18`,
30 passed). Its top was stopped in
detailed routing, and its global route is back at 553 overflowing gcell
edges and 3.83 m of wire, with the host interface spread west along the
strip, so the top has no layout or sign-off on the current design.

The last top layouts (`newberg_mgi_eco_18` and `_19`, on the earlier RTL,
built in a worktree on release run 2's synthesis and partition views) had
an ECO that ended with no marker, and sign-off's timing, electrical,
antenna, routing and clock checks on `_19` (`signoff_newberg_mgi_13p`, not
a whole run) read setup +0.195 ns at slow and hold +0.009 ns at fast, with
one load of 64.06 fF against 64 at bank 0's `A_DOUT[18]`
(`runs/newberg_mgi_route_14.rst`).

The RTL is frozen (see the specification's section RTL freeze); the changes
after the freeze are the gating of idle register groups (L5), the correction
unit's pipeline (L8), the registered gate flush (L13) and the repairs F1 to
F3, each with its reason in the design review.

![The top after its ECO](doc/images/newberg_mgi_eco.png)

The top of `newberg_mgi_eco_18` (earlier RTL and grid) after its ECO, drawn the same way from the
routed database. The host interface now fills the east end under bank 1.

## Targets and results

The partition's sign-off figures are from `signoff_mgi_channel_17`, the
whole run of release run 3 on the current design. The top has no layout of
the current design, so its rows are from the earlier RTL and grid:
`signoff_newberg_mgi_12` (a whole run on `newberg_mgi_eco_18` whose DRC and
LVS had not ended) and `signoff_newberg_mgi_13p` (timing, electrical,
antennas, routing and clocks on `newberg_mgi_eco_19`). The own checks have
not run on any of these layouts, so their rows are still those of the
finished ECOs `mgi_channel_eco_7` and `newberg_mgi_eco_14` (sign-off
`signoff_mgi_channel_9` and `signoff_newberg_mgi_11`, commit `5382abb`). All runs are listed in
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
| setup and hold, every mode, slow and fast | met | partition setup +0.081 ns at slow, hold +0.060 ns at fast (`signoff_mgi_channel_17`); top setup +0.195 ns at slow, hold +0.009 ns at fast after the routed repair (`signoff_newberg_mgi_13p`), -0.317 ns setup on 6 host-interface paths before it (`signoff_newberg_mgi_12`) | `signoff` slack |
| flat timing over both levels | met | func setup -0.642 ns slow (the same path), hold +0.096 ns slow and +0.032 ns fast; shift setup met, same hold | `make check-flat-timing` |
| core-clock insertion and skew, flat | at most 5.1 ns and 0.7 ns | 4.421 ns and 0.664 ns (slow), 1.963 ns and 0.346 ns (fast) | `make check-clock-arrival` |
| partition insertion (plan) | 1.4 +/- 0.15 ns, skew 0.3 ns | mean 1.627 ns, skew 0.452 ns (slow); 0.728 ns and 0.224 ns (fast) | `make check-clock-arrival` |
| partition clock pins (plan) | within 0.1 ns | 0.212 ns apart (slow), 0.122 ns (fast); the top registers stand -0.122 to +0.331 ns from the partitions' pins plus insertion (slow) | `make check-clock-arrival` |
| static IR drop at the virus power | 0.5% partition, 1.1% top | partition 0.098% (1.175 mV) on the worse rail (`signoff_mgi_channel_17`); top VDD 0.17% (2.07 mV), VSS 0.20% (2.44 mV) (`signoff_newberg_mgi_12`), against 0.82% and 1.012% on `newberg_mgi_eco_14` (`signoff_newberg_mgi_11ir`); that fall is not yet explained (see What is open) | `signoff` ir |
| idle power | at most 15% of full load | 10.4% (33.7 of 324.0 mW, typical corner) | `make check-power` |
| virus power | at least the sustained workload's | 108.6% (351.7 mW) | `make check-power` |
| BIST through the TAP on the final netlists | passes on all 14 SRAMs | passes, done after 5,386 cycles | `make check-netlist-bist` |
| scan shift through every chain | every chain, final netlists | partition 4 chains of 833 and 834; top 4 chains of 3,961 and 3,965 and one of 92; all pass | `make check-scan-LEVEL` |
| routing | clean | no marker and no open at either level (`signoff_mgi_channel_17`, `signoff_newberg_mgi_13p`) | `signoff` routing |
| antennas | clean | partition clean (`signoff_mgi_channel_17`); top clean after the routed repair (`signoff_newberg_mgi_13p`), one net before it | `signoff` antenna |
| DRC and LVS | clean | partition clean (`signoff_mgi_channel_17`); top clean on `newberg_mgi_eco_14` (`signoff_newberg_mgi_11drc`), not known on `newberg_mgi_eco_18` or `_19` | `signoff` drc, lvs |
| TopMetal2 spacing (TM2.bR) | 5 um | no violation (69 straps) | `make check-topmetal2` |
| utilization of own area | 52% partition, 54% top at the start | partition 53.4% start and 59.1% final; top 57.2% start and 67.0% final | `make check-utilization` |
| partition cells (synthesized) | at most 81,000 (1.5 times 54,000) | 54,574 | `signoff` size |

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

- Release run 3 was stopped in its top's base detailed route (48,756
  markers after the first pass), since the ECO could not end in time. The
  top's global route has 553 overflowing gcell edges and setup -2.11 ns on
  the estimate after the repair, because the host interface, sequencer and
  configuration master were placed from x = 2,221 um eastwards instead of
  under bank 1. Placed again without the reserved pin skew of F5, the AXI
  slave's median cell moves from x = 3,174 um back to 4,236 um, under its
  pins, so the timing-driven placement weighs the reservation and pulls
  the slave west. Placing without it and repairing with it has not been
  tried. A whole
  run takes about six hours on 15 cores (partition 2.9 h to its ECO, its
  sign-off beside the top's flow, top ECO about 1.7 h, top sign-off 1.5 to
  2 h).
- The clk/axi_clk pin skew that the layout tolerates (`make
  clock-pin-skew`), the IR drop fed at the new supply taps, and DRC of the
  VDD stubs have not been measured on a top layout.
- Top, earlier RTL: one load of 64.06 fF against 64 at bank 0's
  `A_DOUT[18]` (`newberg_mgi_eco_19`); DRC and LVS of the top not known for
  `newberg_mgi_eco_18` or `_19`. The top's rows of `runs/signoff.csv` are
  not renewed.
- Top IR drop fell from 0.82% and 1.012% (`signoff_newberg_mgi_11ir`) to
  0.17% and 0.20% (`signoff_newberg_mgi_12`, a worktree run). Sign-off adds
  to each partition the power of that partition's own sign-off run; a
  worktree with no partition run beside it would leave that power out,
  which would explain the fall, but this was not checked, and the figure is
  not relied on.
- The top ECO's full route still costs setup after its repair (+0.248 ns
  on its estimates, -0.317 ns once routed, L10), which the routed repair now
  takes back, and one pass of its second antenna round took 25.6 minutes
  under the output pins (C10).
- Partition skew: 0.456 ns at slow against the plan's 0.3 ns, and the
  insertion 2.12 ns against 1.4 ns (C1, `signoff_mgi_channel_17`).
  Sign-off `clocks` passes.
- The partition's timing views carry one arc for each output (C3), and the
  top's ECO keeps its 0.84 derate of the partitions' early delays.
- The own checks (flat timing, clock arrival, BIST, scan, power ratio,
  utilization, TopMetal2, idle gates) and their bad cases ran last on
  `newberg_mgi_eco_14` and `mgi_channel_eco_7` (C12).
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
| `make eco-LEVEL` | setup, hold, slew, load, clock-pin and antenna repair on the routed database with sign-off's extraction, as the variant `eco`, which is the level's hand-off; then each level repairs once more on the routed ECO, the partition hold and the top slew, load, setup and antennas (`flow/common/eco_hold.tcl`) |
| `make abstract-mgi_channel` | the partition's LEF and its Liberty views, one corner a session, from its routed base, which the top's flow reads (`PARTITION_STAGE` = `3_place` or `4_cts` for earlier views) |
| `make finished-abstract-mgi_channel` | the same views from the partition's ECO, which the top's ECO, its sign-off and the hand-off views read |
| `make views-LEVEL` | hand-off views in `build/views/LEVEL`: database, GDS, LVS netlist, netlist, LEF, Liberty and SPEF at the slow, typical and fast corners, and the SDC of each mode |
| `make signoff` | every level from the current checkout to GDS, `signoff run` of both and every own check; the top's flow runs beside the partition's ECO, the partition's sign-off beside the top's ECO, and the own checks beside the top's sign-off (`SIGNOFF_JOBS`, default 3, make jobs side by side; `NUM_CORES` threads each) |
| `make bench` | `signoff` bench, mutants and coverage at both levels |
| `make signoff-early` | early sign-off of both levels |
| `make picture` | the placement pictures in `doc/images` |
| `make picture-finished` | the picture of the top after its ECO, `doc/images/newberg_mgi_eco.png`, from its finished database |
| `make supply-taps` | the top's IR sources, printed from the grid of its floorplan; fails where a rail's shape at a supply tap stops short of the die edge, or where the sources differ from the sign-off configuration (bad case: `make test-supply-taps`) |
| `make clock-pin-skew` | the skew between the `clk` and `axi_clk` pins that the finished top tolerates, early and late, at slow and fast, from flat timing of the paths between the two clocks |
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
