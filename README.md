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

The design is **not signed off**. The partition is handed off after a
scripted ECO on sign-off's extraction, and its sign-off passes every check
but slack, clocks and electrical. The top's correction unit registers its
inputs and adds its quarter products in pairs over two stages, with the
latency unchanged, and it is now mapped on its own without the generic gate
step of synthesis, which had turned its carry trees into ripple chains
(design review L8). On the first layout of that mapping
(`newberg_mgi_route_10`, commit `8cb4453`) setup reads -1.553 ns before the
ECO (`signoff_newberg_mgi_9`, a whole sign-off run of that layout), against
-4.637 ns on the layout before (`newberg_mgi_route_9`); the worst paths are
now clock-gate enables (L10) and the combiner's pair sums. That layout's ECO
was stopped in the detailed route of its antenna round. It now repairs
antennas on its global route and takes one detailed route, which still had
149 markers after 15 passes and was stopped (`newberg_mgi_eco_12`), so the
top has no finished ECO of the current RTL, and the last one
(`newberg_mgi_eco_5`) is of commit `ca75f0f`. The RTL is frozen (see the
specification's section RTL freeze); the changes after the freeze are the
gating of idle register groups (L5) and the correction unit's pipeline (L8),
each with its reason in the design review.

## Targets and results

Figures are from the partition's ECO of commit `b109efa` (runs
`mgi_channel_route_6` and `mgi_channel_eco_3`, sign-off
`signoff_mgi_channel_7` of commit `7e652b2` on that layout) and from the
top's ECO of commit `ca75f0f` (runs `newberg_mgi_route_8` and
`newberg_mgi_eco_5`, sign-off `signoff_newberg_mgi_7`, own checks on that
variant), all listed in `runs/runs.csv`, unless stated. Where the top's
routed layout before its ECO is named, the figures are from
`signoff_newberg_mgi_6` and the own checks on that layout. Figures marked
"current RTL" are from the top of commit `8cb4453` routed before its ECO
(`newberg_mgi_route_10`, sign-off `signoff_newberg_mgi_9`, own checks on that
layout), and the partition's bench figures of the current RTL from
`signoff_mgi_channel_bench_9`. The outline is the
frozen one (die 4,462.08 x 1,769.04 um, partition 1,092.00 x 1,515.78 um).
Timing is at slow_1p08V_125C and fast_1p32V_m40C, with 5% OCV and 0.21 ns
of setup uncertainty.

| target | requirement | measured | run |
|---|---|---|---|
| throughput | one sample per cycle on every stream | 100% (`bench_throughput_pct`) | `signoff` bench |
| latency beyond the image delay | at most 24 cycles, equal in all channels | 20 cycles (`bench_latency_cycles`) | `signoff` bench |
| bench on the RTL | every run passes, at both levels | current RTL: 14 of 14 as `dut.u_ch0` to `u_ch3`, 16 of 16 at the top (`signoff_newberg_mgi_9`) | `signoff` bench |
| coverage | 90% of lines and branches | current RTL: partition 100% and 100%, top 99.57% and 99.17% (`signoff_newberg_mgi_9`) | `signoff` coverage |
| mutants | 26 of 30 and 14 of 20 | current RTL: partition 28 of 30 and 20 of 20, top 28 of 30 and 14 of 20 (`signoff_newberg_mgi_9`; 15 of 20 in `signoff_newberg_mgi_bench_9`); the survivors and why no port shows them are in `runs/mutants.rst` | `signoff` mutants |
| bench on the netlists | every run from random starts | passes at both levels | `signoff` gatesim |
| equivalence, RTL against netlist, structure, crossings | pass | pass at both levels | `signoff` |
| setup and hold, every mode, slow and fast | met | partition setup -0.179 ns (9 endpoints), hold met; top setup -2.486 ns (153 endpoints, correction unit; -1.387 ns before its ECO), hold met (+0.011 ns); current RTL before its ECO: setup -1.553 ns (181 endpoints, a clock-gate enable), hold -0.141 ns slow and -0.139 ns fast | `signoff` slack |
| flat timing over both levels | met | func: setup -2.163 ns slow (correction unit), hold +0.084 ns slow and -0.011 ns fast (a partition's BIST flag into the top); shift setup met, same hold; 89 nets had no parasitics then, because the check read the flow's netlist without its diodes; current RTL before its ECO, every net annotated: func setup -1.251 ns slow (the combiner's pair sums), hold -0.184 ns slow (a partition's BIST flag into the top) and -0.163 ns fast (a partition's output valid into the combiner); shift setup met, same hold | `make check-flat-timing` |
| core-clock insertion and skew, flat | at most 5.1 ns and 0.7 ns | 4.435 ns and 1.458 ns (slow), 2.164 ns and 0.768 ns (fast); before the ECO 4.196 ns and 1.226 ns (slow); current RTL before its ECO 4.219 ns and 1.220 ns (slow), 2.026 ns and 0.634 ns (fast) | `make check-clock-arrival` |
| partition insertion (plan) | 1.4 +/- 0.15 ns, skew 0.3 ns | mean 1.54 ns, skew 0.809 ns (flat, slow) | `make check-clock-arrival` |
| partition clock pins (plan) | within 0.1 ns | 0.061 ns apart (flat, slow); current RTL before the top's ECO 0.077 ns | `make check-clock-arrival` |
| static IR drop at the virus power | 0.5% partition, 1.1% top | partition 0.096% (1.16 mV); top VDD 0.788% (9.45 mV), VSS 0.978% (11.7 mV); current RTL before its ECO VDD 0.790% (9.48 mV), VSS 0.982% (11.8 mV) | `signoff` ir |
| idle power | at most 15% of full load | 11.4% (35.4 of 310.2 mW, typical corner, final netlists and SPEF of both levels after their ECOs); current RTL before the top's ECO 11.7% (36.4 of 311.7 mW, `newberg_mgi_route_10`) | `make check-power` |
| virus power | at least the sustained workload's | 108.9% (337.8 mW, same netlists); current RTL before the top's ECO 108.8% (339.0 mW) | `make check-power` |
| BIST through the TAP on the final netlists | passes on all 14 SRAMs | passes (done after 5,386 cycles) on the final netlists of both levels after their ECOs, and on the current RTL's top before its ECO (`newberg_mgi_route_10`) | `make check-netlist-bist` |
| scan shift through every chain | every chain, final netlists | partition 4 chains of 826 and 827 (pass, ECO of `b109efa`); top 4 chains of 3,894 and 3,898 and one of 92 (pass on the final netlist after its ECO); current RTL before the top's ECO 4 chains of 3,927 and 3,931 and one of 92 (pass on `newberg_mgi_route_10`) | `make check-scan-LEVEL` |
| routing | clean | no marker and no open at either level; current RTL before its ECO: 8 shorts of one net with `u_ch1` at its edge | `signoff` routing |
| antennas | clean | partition clean; top 12 nets after its ECO (101 before); current RTL before its ECO 110 | `signoff` antenna |
| DRC and LVS | clean | partition clean; top LVS clean, DRC not finished on this layout (clean on `newberg_mgi_route_4`, 862 rules); current RTL before its ECO: LVS 15 faults where one net touches `u_ch1`'s inner Metal3, DRC clean (862 rules) | `signoff` drc, lvs |
| TopMetal2 spacing (TM2.bR) | 5 um | no violation (69 straps) on the top's GDS after its ECO, and on the current RTL's routed top before its ECO | `make check-topmetal2` |
| utilization of own area | 52% partition, 54% top at the start | partition 53.3% start and 58.6% final (`signoff_3.rst`); top 54.5% start and 66.7% final (after its ECO); current RTL 57.0% start and 66.4% routed before its ECO | `make check-utilization` |
| partition cells (synthesized) | at most 54,000 (1.5 times 36,000) | 53,618 | `signoff` size |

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

Every miss of the sign-off runs stands in `signoff/pending` with its figure.
In short:

- Top setup: with the correction unit mapped on its own (L8) the first
  layout reads -1.553 ns before its ECO (`signoff_newberg_mgi_9`, 181
  endpoints), against -4.637 ns on `newberg_mgi_route_9`. The worst paths
  are now the enables of clock gates that the tree builder moved to the
  middle of their registers (L10: `core_rst_n` reaches
  `u_correction/g_gate[5]` through one `nand3_1` driving 323 fF with a
  4.36 ns slew), and the combiner's pair sums (-1.251 ns in flat timing).
  That layout's ECO repaired setup to -1.619 ns on its estimate (its repair
  closes the incremental route after GRT-0703 and goes on without it), and
  its detailed routing was stopped in the route of its antenna round, whose
  seventh pass ran single-threaded in one tile for more than 25 minutes
  (`runs/newberg_mgi_route_10.rst`). Its full global route had sent four
  nets through `u_ch1`; without spare capacity on Metal3 to Metal5 no guide
  enters a partition, but the one detailed route then converged slowly
  (149 markers after pass 14, `newberg_mgi_eco_12`). The frozen RTL's ECO read -2.486 ns
  (`signoff_newberg_mgi_7`).
- Clock trees: flat skew 1.458 ns against 0.7 after the ECO (1.226 ns
  before), with 0.809 ns inside each partition and 0.905 ns over the top
  registers; port register skew 0.533 ns at `u_correction/out_valid` (0.5
  allowed), which a clock-pin buffer of the ECO moved late.
- Top antennas and electrical after the ECO: 12 antenna nets (one round of
  antenna repair, since the second round's detailed route stalled for half
  an hour), 22 slews at the slow corner (worst 2.89 ns at a diode at a
  partition's edge) and 7 loads 5% over.
- Flat timing: hold -0.011 ns at the fast corner from a partition's BIST
  flag into the top (L9) after the frozen RTL's ECO; on the current RTL's
  layout before its ECO, hold -0.184 ns slow from a partition's BIST flag
  and -0.163 ns fast from a partition's output valid into the combiner. The check now reads netlists written from the final
  databases, which hold the diodes at the partitions' edges (L12), so every
  loaded net is annotated.
- Partition: setup -0.179 ns from `u_regs/amplitude` into the direct path's
  multiplier and -0.103 ns on the configuration read path; the ECO's
  clock-pin buffer puts `u_regs/fade_pending` 0.569 ns after the mean of the
  port registers (0.5 allowed); six slews at the delay SRAM's data inputs.
- Not run on the current RTL's top: its ECO to the end and its sign-off
  after the ECO; its own checks ran on its routed netlist before the ECO.
  `make signoff` has not been run from a clean checkout on the current
  commit. The diodes at the partitions' edges were not checked with a
  stricter antenna deck.
- Mutants that survive the bench (`runs/mutants.rst`): four change only how
  often clocks run while idle, which no port shows and no own check
  measures.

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
| `make eco-LEVEL` | setup, hold, slew, load, clock-pin and antenna repair on the routed database with sign-off's extraction, as the variant `eco`, which is the level's hand-off |
| `make abstract-mgi_channel` | the partition's LEF and its Liberty views, one corner a session |
| `make views-LEVEL` | hand-off views in `build/views/LEVEL`: database, GDS, LVS netlist, netlist, LEF, Liberty, SPEF, SDC |
| `make signoff` | every level from the current checkout to GDS, `signoff run` of both, then every own check |
| `make bench` | `signoff` bench, mutants and coverage at both levels |
| `make signoff-early` | early sign-off of both levels |
| `make picture` | the layout pictures in `doc/images` |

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
| `make test-checks`, `test-scan-fault`, `test-reset-states-fault`, `test-netlist-bist-fault`, `test-power-fault`, `test-layout-checks` | the bad cases |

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
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table and a record of each run that decided something |
