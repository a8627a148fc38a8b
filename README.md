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

The design is **not signed off**, and release 1.0 has not been made. The
partition `mgi_channel` is SIGNOFF PASS on its current layout; the top
`newberg_mgi` is SIGNOFF FAIL on two timing misses, one load and DRC at its
new supply grid.

The RTL and grid carry the repairs of design review F1 to F6: each diffuse
tap restarts from a copy of fading entries 0 to 3, the output register is
cleared by the core reset, a `CONTROL` write during BIST is refused, both
rails reach the die edge on TopMetal2 at every supply tap (with the opened
VSS strap bridged on TopMetal1 and the partitions' VSS pins extended to the
south strap), and the func constraints reserve 0.15 ns of skew between the
`clk` and `axi_clk` pins. The routed ECO repair now sizes for setup on the
extraction first and inserts no sg13g2_buf_1.

Release run 5 (`runs/release_5.rst`) built the current layout of both
levels. It ran in a fresh clone on release run 4's build folder, so the
partition's routed base and the top's synthesis were kept by their content
keys and everything that the changes reach ran again. It is therefore not a
clean-checkout `make signoff`.

- Partition (`mgi_channel_eco_18`): SIGNOFF PASS, 30 checks passed
  (`signoff_mgi_channel_21`, after `signoff_mgi_channel_20` had failed only
  on its recorded setup figure). Setup +0.300 ns at slow, hold +0.062 ns at
  fast, IR drop 0.096%, power 87.7 mW, DRC, LVS, bench, coverage 100% and
  100%, mutants 90% and 95%.
- Top (`newberg_mgi_eco_21`, `signoff_newberg_mgi_15`): SIGNOFF FAIL.
  Setup misses by 0.060 ns at slow on one correction-unit path, hold by
  0.024 ns at slow on one BIST-controller path, and bank 0's `A_DOUT[54]`
  drives 67.55 fF against 64 fF. The drop at the new supply taps is VDD
  0.97% and VSS 0.94% against 1.1% (1.771% on VSS in release run 4 before
  the fix of F6). DRC found 240 TopVia2 markers on the south VSS strap,
  which the grid script has since mended (`13861cf`, not yet laid out).
  LVS, routing, antennas, clocks, power, the bench, coverage, mutants, gate
  simulation and equivalence pass.

The RTL is frozen (see the specification's section RTL freeze); the changes
after the freeze are the gating of idle register groups (L5), the correction
unit's pipeline (L8), the registered gate flush (L13) and the repairs F1 to
F3, each with its reason in the design review.

![The top after its ECO](doc/images/newberg_mgi_eco.png)

The top of `newberg_mgi_eco_21` after its ECO, drawn the same way from the
routed database. The host interface fills the east end under bank 1.

## Targets and results

Figures are from release run 5: the partition's sign-off
`signoff_mgi_channel_21`, the top's `signoff_newberg_mgi_15`, and the own
checks on both finished ECOs (`mgi_channel_eco_18`, `newberg_mgi_eco_21`).
All runs are listed in `runs/runs.csv`. The outline is the frozen one (die
4,462.08 x 1,769.04 um, partition 1,092.00 x 1,515.78 um). Timing is at
slow_1p08V_125C and fast_1p32V_m40C, with 5% OCV, 0.21 ns of setup
uncertainty, and the kit's RC corners (capacitance 1.12 times at slow and
0.88 times at fast).

| target | requirement | measured | run |
|---|---|---|---|
| throughput | one sample per cycle on every stream | 100% (`bench_throughput_pct`) | `signoff` bench |
| latency beyond the image delay | at most 24 cycles, equal in all channels | 20 cycles (`bench_latency_cycles`) | `signoff` bench |
| bench on the RTL | every run passes, at both levels | 14 of 14 as `dut.u_ch0` to `u_ch3`, 16 of 16 at the top | `signoff` bench |
| coverage | 90% of lines and branches | partition 100% and 100%; top 99.58% and 99.18% | `signoff` coverage |
| mutants | 85% of all, 70% of control | partition 27 of 30 and 19 of 20 (90% and 95%); top 27 of 30 and 15 of 20 (90% and 75%); the survivors and why no port shows them are in `runs/mutants.rst` | `signoff` mutants |
| bench on the netlists | every run from random starts | passes at both levels | `signoff` gatesim |
| equivalence, RTL against netlist, structure, crossings | pass | pass at both levels | `signoff` |
| setup and hold, every mode, slow and fast | met | partition setup +0.300 ns at slow, hold +0.062 ns at fast; top setup -0.060 ns at slow on one correction-unit path, hold -0.024 ns at slow on one BIST-controller path, +0.015 ns at fast | `signoff` slack |
| flat timing over both levels | met | func setup -0.060 ns and hold -0.024 ns at slow (the top's two paths above), setup +2.619 ns and hold +0.015 ns at fast; shift hold -0.024 ns at slow (the same path), met at fast | `make check-flat-timing` |
| core-clock insertion and skew, flat | at most 5.1 ns and 0.7 ns | 4.700 ns and 0.751 ns at slow (fails), 2.074 ns and 0.342 ns at fast; inside each partition 1.825 ns from its pin with 0.624 ns of skew at slow, against the plan's 1.4 ns and 0.3 ns | `make check-clock-arrival` |
| `clk` to `axi_clk` pin skew | given for the chip | `axi_clk` up to 0.211 ns late and 0.264 ns early (fast; 0.496 and 0.772 ns at slow) | `make clock-pin-skew` |
| static IR drop at the virus power | 0.5% partition, 1.1% top | partition VDD 0.073%, VSS 0.096% (1.15 mV); top fed at the supply taps VDD 0.97% (11.7 mV), VSS 0.94% (11.3 mV) | `signoff` ir |
| supply taps | both rails on TopMetal2 at the die edge, 5 taps each | every tap reaches the edge; sources match the sign-off configuration (fails on release run 4's grid) | `make supply-taps` |
| power at the virus load | (for the IR budget) | partition 87.7 mW, top 407.4 mW | `signoff` power |
| idle power | at most 15% of full load | 11.2% (37.5 of 333.4 mW, typical corner) | `make check-power` |
| virus power | at least the sustained workload's | 108.2% (360.7 mW) | `make check-power` |
| BIST through the TAP on the final netlists | passes on all 14 SRAMs | passes, done after 5,386 cycles | `make check-netlist-bist` |
| scan shift through every chain | every chain, final netlists | partition 4 chains of 866 and 867; top 4 chains of 4,093 and 4,097 and one of 92; all pass | `make check-scan-LEVEL` |
| routing, antennas | clean | no marker, no open, no antenna net at either level | `signoff` routing, antenna |
| electrical | no slew, load or fanout over | partition clean; top one load over (bank 0's `A_DOUT[54]`, 67.55 fF against 64) | `signoff` electrical |
| DRC and LVS | clean | partition clean; top LVS clean, DRC 240 TopVia2 markers on the south VSS strap (mended in the grid script, not yet laid out) | `signoff` drc, lvs |
| TopMetal2 spacing (TM2.bR) | 5 um | no violation on the top's GDS | `make check-topmetal2` |
| utilization of own area | 52% partition, 54% top at the start | partition 54.3% start and 60.8% final; top 57.2% start and 68.2% final | `make check-utilization` |
| partition cells (synthesized) | at most 81,000 (1.5 times 54,000) | 54,574 | `signoff` size |

The maps of the drop at the virus power are in `doc/images`:
`ir_before_*` from the first grids (`runs/signoff_1.rst`) and `ir_after_*`
from `signoff_mgi_channel_21` and `signoff_newberg_mgi_15`, both drawn by
`scripts/ir_map.py` (`make ir-maps`) from the sign-off run's `ir` folder.

`DIFFUSE_TAPS` is 1. At one tap the partition synthesizes to about 52,000
logic cells, and two taps add about 10,500 more, so one tap is the value
nearest the planned 18,000. The partition is nearly three times the
requirements' estimate, because its 19 multipliers are built without a
full-adder cell.

## What is open

Every miss of the sign-off runs stands in `signoff/pending` with its figure,
and the closure classes C1 to C12 and the faults F1 to F6 in the design
review say what was tried. In short:

- The top misses setup by 0.060 ns and hold by 0.024 ns at slow, one
  endpoint each (`newberg_mgi:slack`), and bank 0's `A_DOUT[54]` drives
  67.55 fF against 64 fF (`newberg_mgi:electrical`). The routed repair
  sizes kit cells only, buffers no SRAM output, and the top sets no routed
  hold margin.
- The top's DRC fails on 240 TopVia2 markers, where pin extensions put
  their own array beside a band strap's on the south VSS strap
  (`newberg_mgi:drc`). Since `13861cf` an extension shares the strap's
  array, and the floorplan of that commit has no two arrays closer than
  1.06 um, but no layout of it has been built or signed off.
- Release run 5 reused release run 4's build folder (see
  `runs/release_5.rst`). No clean-checkout `make signoff` has finished both
  levels of the current design. From the stage times of these two runs one
  should take about 4 h on 15 cores: the partition to its routed base
  40 min, its ECO 45 min with the top's base beside it, the top's ECO
  50 min, then the top's sign-off (1 h) and the own checks (1.8 h) side by
  side.
- Flat core-clock skew is 0.751 ns at slow against 0.7 ns (`make
  check-clock-arrival`), and 0.624 ns of it lies inside each partition,
  whose insertion is 1.825 ns from its pin against the plan's 1.4 ns (C1).
  Sign-off's `clocks` passes at both levels.
- The partition's timing views carry one arc for each output (C3), and the
  top's ECO keeps its 0.84 derate of the partitions' early delays. The
  read-back windows of the integration notes are from
  `newberg_mgi_views_11` and were not measured again.
- The own checks' bad cases did not run in release run 5, and its idle-gate
  check had not ended when these records were written.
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
| `make eco-LEVEL` | setup, hold, slew, load, clock-pin and antenna repair on the routed database with sign-off's extraction, as the variant `eco`, which is the level's hand-off; then each level repairs once more on the routed ECO and its extraction (`flow/common/eco_hold.tcl`): the partition hold, slew, load and setup, the top the same in two rounds, the second on the first's route |
| `make eco-outputs-newberg_mgi` | the top's last stage on its finished ECO: each SRAM output above 56 fF on the ECO's extraction gets a buffer beside its pin, and the level is finished again in place (`flow/newberg_mgi/eco_outputs.tcl`); the top's views, sign-off and own checks wait for it |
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
