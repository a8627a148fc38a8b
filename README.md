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
own logic (blue) between them. The picture is drawn by
`scripts/layout_picture.py` (`make picture`).

The design is **not signed off**. It has been placed at both levels, and no
clock tree, routing or GDS exists yet.

## Targets and results

Figures are from commit `cbbbe6d` unless stated, placement at
slow_1p08V_125C with ideal clocks, scan flops, clock gates, 5% derates and
0.21 ns of uncertainty. The runs are recorded in `runs/`.

| target | requirement | measured | run |
|---|---|---|---|
| throughput | one sample per cycle on every stream | 100% (`bench_throughput_pct`) | bench `workload` |
| latency beyond the image delay | at most 24 cycles, equal in all channels | 20 cycles (`bench_latency_cycles`) | bench `workload` |
| bench on the RTL | every run passes, at both levels | 10 of 10 at the top and as `dut.u_ch0` | `make bench` |
| mutants, top | 26 of 30 and 14 of 20 | 25 of 30, 17 of 20 (open, commit `47fd14c`) | `make bench-newberg_mgi` |
| mutants, partition | 26 of 30 and 14 of 20 | passed | `make bench-mgi_channel` |
| partition cells (synthesized) | at most 54,000 (1.5 times 36,000) | 51,679 logic cells | `mgi_channel_synthesis_2` |
| top cells of its own | at most 48,000 (1.5 times 32,000) | 20,230 logic cells | `newberg_mgi_synthesis_2` |
| placed setup, partition | within 5% of 7.14 ns | WNS 0.000 ns, worst slack +0.04 ns | `mgi_channel_place_6` |
| placed setup, top | within 5% of 7.14 ns | WNS -0.092 ns, TNS -0.145 ns | `newberg_mgi_place_5` |
| setup and hold in every mode, both corners | met | not run (no clock tree) | |
| static IR drop at 1.25 times virus power | 2% per rail, 0.5% partition, 1.1% top | not run | |
| idle power | at most 15% of full load | not run | |
| virus power | at least the sustained workload's | not run | |
| clock insertion and skew | at most 5.1 ns and 0.7 ns | not run | |
| BIST through the TAP on the final netlists | passes on all 14 SRAMs | passes on the RTL only (bench `mbist`) | |
| DRC and LVS | clean | not run | |

`DIFFUSE_TAPS` is 1. At one tap the partition synthesizes to 51,679 logic
cells, and two taps add about 10,500 more, so one tap is the value nearest the
planned 18,000. The partition is nearly three times the requirements' estimate
and twice the plan's, because its 19 multipliers are built without a
full-adder cell. The outline was redone from this figure (1,091 x 1,512 um a
partition, a die of 4,458 x 1,765 um).

## What is open

- The top's mutant score misses its bar by one. The miss stands in
  `signoff/pending`, and the survivors are listed in the bench run's
  `mutants/mutants.csv`. Each was traced: the reset values of datapath
  registers that are overwritten or masked before use, a BIST compare flag
  that a fault-free SRAM never sets, and a clock gate's test enable. None is
  visible at the ports in functional mode, and the analysis did not finish
  its proof within its limit.
- Clock trees, routing, antennas, fill, GDS, the partition's routed views, IR
  drop, power and DRC/LVS are the next stage of work. No full `signoff run`
  has been made, so `signoff/pending` lists only the mutant miss.
- The SRAM wrappers' assertion on the BIST_EN rule can fire in a gate-level
  run from a random start, before the core reset has reached the wrapper.
  Gate-level simulation is not yet part of any run.
- The own checks that sign-off does not make (flat timing across the levels,
  insertion and skew, idle and virus power, TopMetal2 spacing, scan shift,
  the four-state reset simulation and BIST on the final netlists) are not
  written yet, except the floorplan and placement checks.
- Design review finding R12 (flat skew) has no routed level to be judged on.
  Every other finding of both reviews has its test in the bench or in CI, as
  `doc/design_review.rst` lists.

## Using the repository

Tools that the project needs, all installed on the build machine: `signoff`
(the project's sign-off command), OpenROAD-flow-scripts with OpenROAD and
Yosys (with its built-in slang front end), Verilator, KLayout with its Python
module, Python 3 with pytest, and the IHP SG13G2 PDK in `$PDK_ROOT`.

The test command is

    make ci

which `.ci/run` calls in CI. It runs the reference model's unit tests and the
check of the committed vector cases, the bench with mutants at both levels
(`signoff run ... --only lock,design,bench,mutants`), the partition through
placement with the floorplan and placement checks, each of which is also shown
failing on a bad case, and `signoff run --early` at both levels.

| target | does |
|---|---|
| `make synth-LEVEL` | synthesis of `mgi_channel` or `newberg_mgi` |
| `make place-LEVEL` | floorplan, global placement, scan stitching, repair and detailed placement |
| `make timing-LEVEL` | placed timing report |
| `make bench` | `signoff` bench and mutants at both levels |
| `make signoff-early` | early sign-off of both levels |
| `make picture` | the layout pictures in `doc/images` |

A stage reruns when the content of its inputs changes. Outputs go to
`build/`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `newberg_mgi.f` and `mgi_channel.f` list them in order |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact Python reference model, its tests and the vector generator |
| `tests/cases/` | generated vector cases and the bad inputs of the own checks |
| `constraints/` | SDC for `func` and `shift` at both levels |
| `flow/` | OpenROAD-flow-scripts configuration and hooks |
| `scripts/` | own checks and flow scripts |
| `signoff/` | sign-off configuration, with the specification's limits |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table and a record of each run that decided something |
