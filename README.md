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

The design is **not signed off**. Every clock gate now holds its reset flush
in a flop beside the cell (design review L13), so the core reset no longer
reaches a gate enable. On the layouts of that RTL the partition's ECO passes
every sign-off check but slack (-0.032 ns at one endpoint), clocks (eight clock
pins over 150 ps at the typical corner), electrical (one slew), structure (one
unconnected delay cell that the ECO now takes out) and the record of its
figures (`signoff_mgi_channel_8`). The top, routed before its ECO
(`newberg_mgi_route_11`, `signoff_newberg_mgi_10`), reads setup -0.938 ns in
the correction unit's quarter sums (-1.553 ns on `newberg_mgi_route_10`),
hold -0.037 ns, one short, 47 antenna nets, and passes `clocks`; its global
route overflows 103 gcell edges (1,098 before), and no net runs through a
partition any more. The top's ECO of that layout has not run, so the top has
no finished ECO of the current RTL, and the last one (`newberg_mgi_eco_5`)
is of commit `ca75f0f`. The run record is `runs/newberg_mgi_route_11.rst`,
and the closure classes stand in the design review. The RTL is frozen (see
the specification's section RTL freeze); the changes after the freeze are the
gating of idle register groups (L5), the correction unit's pipeline (L8) and
the registered gate flush (L13), each with its reason in the design review.

## Targets and results

Figures are from the partition's ECO of commit `b109efa` (runs
`mgi_channel_route_6` and `mgi_channel_eco_3`, sign-off
`signoff_mgi_channel_7` of commit `7e652b2` on that layout) and from the
top's ECO of commit `ca75f0f` (runs `newberg_mgi_route_8` and
`newberg_mgi_eco_5`, sign-off `signoff_newberg_mgi_7`, own checks on that
variant), all listed in `runs/runs.csv`, unless stated. Where the top's
routed layout before its ECO is named, the figures are from
`signoff_newberg_mgi_6` and the own checks on that layout. Figures marked
"current RTL" are from the registered-flush RTL: the partition's ECO of this
round (`mgi_channel_eco_5`, sign-off `signoff_mgi_channel_8`) and the top
routed before its ECO (`newberg_mgi_route_11`, sign-off
`signoff_newberg_mgi_10` of every check but DRC, bench, coverage and mutants,
own checks on that layout); the bench figures of the current RTL are from
CI and `signoff_mgi_channel_8`. The outline is the
frozen one (die 4,462.08 x 1,769.04 um, partition 1,092.00 x 1,515.78 um).
Timing is at slow_1p08V_125C and fast_1p32V_m40C, with 5% OCV and 0.21 ns
of setup uncertainty.

| target | requirement | measured | run |
|---|---|---|---|
| throughput | one sample per cycle on every stream | 100% (`bench_throughput_pct`) | `signoff` bench |
| latency beyond the image delay | at most 24 cycles, equal in all channels | 20 cycles (`bench_latency_cycles`) | `signoff` bench |
| bench on the RTL | every run passes, at both levels | current RTL: 14 of 14 as `dut.u_ch0` to `u_ch3` (`signoff_mgi_channel_8`), 16 of 16 at the top (CI) | `signoff` bench |
| coverage | 90% of lines and branches | current RTL: partition 100% and 100% (`signoff_mgi_channel_8`), top 99.57% and 99.17% (CI) | `signoff` coverage |
| mutants | 26 of 30 and 14 of 20 | current RTL: partition 26 of 30 and 19 of 20, top 27 of 30 and 16 of 20 (runs of the bench on this RTL); the survivors and why no port shows them are in `runs/mutants.rst` | `signoff` mutants |
| bench on the netlists | every run from random starts | passes at both levels | `signoff` gatesim |
| equivalence, RTL against netlist, structure, crossings | pass | pass at both levels | `signoff` |
| setup and hold, every mode, slow and fast | met | partition setup -0.179 ns (9 endpoints), hold met; top setup -2.486 ns (153 endpoints, correction unit; -1.387 ns before its ECO), hold met (+0.011 ns); current RTL: partition setup -0.032 ns (1 endpoint), hold met; top before its ECO setup -0.938 ns (129 endpoints, the correction unit's quarter sums), hold -0.037 ns slow and -0.008 ns fast | `signoff` slack |
| flat timing over both levels | met | func: setup -2.163 ns slow (correction unit), hold +0.084 ns slow and -0.011 ns fast (a partition's BIST flag into the top); shift setup met, same hold; 89 nets had no parasitics then, because the check read the flow's netlist without its diodes; current RTL before the top's ECO, sign-off's extraction of the top: func setup -0.938 ns slow (correction unit), hold -0.058 ns slow and -0.019 ns fast (a partition's output into the combiner); shift setup met, same hold | `make check-flat-timing` |
| core-clock insertion and skew, flat | at most 5.1 ns and 0.7 ns | 4.435 ns and 1.458 ns (slow), 2.164 ns and 0.768 ns (fast); before the ECO 4.196 ns and 1.226 ns (slow); current RTL before the top's ECO 4.353 ns and 1.072 ns (slow), 1.899 ns and 0.398 ns (fast) | `make check-clock-arrival` |
| partition insertion (plan) | 1.4 +/- 0.15 ns, skew 0.3 ns | mean 1.54 ns, skew 0.809 ns (flat, slow); current RTL mean 1.595 ns, skew 0.566 ns (flat, slow) and 0.281 ns (fast) | `make check-clock-arrival` |
| partition clock pins (plan) | within 0.1 ns | 0.061 ns apart (flat, slow); `newberg_mgi_route_10` 0.077 ns; current RTL before the top's ECO 0.134 ns (slow) and 0.041 ns (fast) | `make check-clock-arrival` |
| static IR drop at the virus power | 0.5% partition, 1.1% top | partition 0.096% (1.16 mV); top VDD 0.788% (9.45 mV), VSS 0.978% (11.7 mV); current RTL partition 0.084% (1.01 mV), top before its ECO VDD 0.815% (9.78 mV), VSS 1.012% (12.1 mV) | `signoff` ir |
| idle power | at most 15% of full load | 11.4% (35.4 of 310.2 mW, typical corner, final netlists and SPEF of both levels after their ECOs); 11.7% on the top of `newberg_mgi_route_10` (36.4 of 311.7 mW, the RTL before the registered flush); not run on the current RTL's layouts | `make check-power` |
| virus power | at least the sustained workload's | 108.9% (337.8 mW, same netlists); 108.8% on `newberg_mgi_route_10` (339.0 mW) | `make check-power` |
| BIST through the TAP on the final netlists | passes on all 14 SRAMs | passes (done after 5,386 cycles) on the final netlists of both levels after their ECOs, and on the the top of `newberg_mgi_route_10` before its ECO; current RTL: passes (5,386 cycles) on the partition's ECO of this round and the top of `newberg_mgi_route_11` before its ECO | `make check-netlist-bist` |
| scan shift through every chain | every chain, final netlists | partition 4 chains of 826 and 827 (pass, ECO of `b109efa`); top 4 chains of 3,894 and 3,898 and one of 92 (pass on the final netlist after its ECO); `newberg_mgi_route_10` before the top's ECO 4 chains of 3,927 and 3,931 and one of 92 (pass); current RTL: `newberg_mgi_route_11` before its ECO, with the partition of `mgi_channel_route_10`, 4 chains of 3,961 and 3,965 and one of 92 (pass, `runs/newberg_mgi_views_11.rst`) | `make check-scan-LEVEL` |
| routing | clean | no marker and no open at either level; current RTL: partition clean; top before its ECO one short between VDD and a correction-unit net (none against a partition) | `signoff` routing |
| antennas | clean | partition clean; top 12 nets after its ECO (101 before); current RTL: partition clean; top before its ECO 47 (110 on `newberg_mgi_route_10`) | `signoff` antenna |
| DRC and LVS | clean | partition clean; top LVS clean, DRC not finished on this layout (clean on `newberg_mgi_route_4`, 862 rules); current RTL: partition DRC and LVS clean; top before its ECO LVS shows the one VDD short, DRC not run | `signoff` drc, lvs |
| TopMetal2 spacing (TM2.bR) | 5 um | no violation (69 straps) on the top's GDS after its ECO, and on the routed top of `newberg_mgi_route_10` before its ECO, and on the current RTL's routed top of `newberg_mgi_route_11` | `make check-topmetal2` |
| utilization of own area | 52% partition, 54% top at the start | partition 53.3% start and 58.6% final (`signoff_3.rst`); top 54.5% start and 66.7% final (after its ECO); `newberg_mgi_route_10` 57.0% start and 66.4% routed before its ECO; current RTL partition 53.4% start and 59.1% final, top 57.2% start and 66.4% routed before its ECO | `make check-utilization` |
| partition cells (synthesized) | at most 54,000 (1.5 times 36,000) | 53,618; current RTL 53,762 | `signoff` size |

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

- Top setup before its ECO: -0.938 ns in the correction unit's quarter sums
  (`signoff_newberg_mgi_10`); the gate enables (L10, L13) and the
  combiner's pair sums are no longer the worst paths.
- The top's ECO of the current layout has not run. The ECO now repairs
  antennas on its full global route, takes out unconnected cells, fails on
  leftover markers and stops after 180 minutes; its last run on the
  previous layout had 149 markers after 14 passes without spare capacity
  (`newberg_mgi_eco_12`), and the next one takes the flow's new strip
  adjustments.
- Clock trees: flat skew 1.072 ns at slow (0.398 ns at fast passes). Inside
  the partition 0.587 ns at slow, because routing moves its leaves apart
  from the placement estimate; the balance on the extraction in the
  partition's ECO (`runs/mgi_channel_eco_4.rst`) is not yet routed. The top
  registers stand +0.26 to +0.88 ns after the partitions at slow.
- Top electrical and antennas before the ECO: 76 slews (70 at scenario bank
  1's data inputs), 15 loads, 47 antenna nets, one short against VDD.
- Partition: setup -0.032 ns on the configuration read path, one slew at
  the reflection SRAM's write enable, eight clock pins over 150 ps at the
  typical corner behind the ECO's clock-pin buffers, and one unconnected
  delay cell that the ECO now takes out.
- The partition's timing views carry one arc for each output (C3), and the
  top's ECO keeps its 0.84 derate of the partitions' early delays.
- Not run on the current RTL's layouts: the top's DRC and power. The top's
  scan shift passes on `newberg_mgi_route_11`, on the netlist written from
  its renamed database, because the flow's own `6_final.v` declares the
  renamed clock nets twice and does not compile in Icarus.
  `make signoff` has not been run from a clean checkout on the current
  commit. The diodes at the partitions' edges were not checked with a
  stricter antenna deck.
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
| `make eco-LEVEL` | setup, hold, slew, load, clock-pin and antenna repair on the routed database with sign-off's extraction, as the variant `eco`, which is the level's hand-off |
| `make abstract-mgi_channel` | the partition's LEF and its Liberty views, one corner a session |
| `make views-LEVEL` | hand-off views in `build/views/LEVEL`: database, GDS, LVS netlist, netlist, LEF, Liberty, SPEF, SDC |
| `make signoff` | every level from the current checkout to GDS, `signoff run` of both and every own check; the partition's sign-off runs while the top is built and the own checks beside the top's sign-off (`SIGNOFF_JOBS`, default 3, make jobs side by side; `NUM_CORES` threads each) |
| `make bench` | `signoff` bench, mutants and coverage at both levels |
| `make signoff-early` | early sign-off of both levels |
| `make picture` | the layout pictures in `doc/images` |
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
