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

The delivered layout is the top `newberg_mgi_eco_23` of `8d94609` on the
partition `mgi_channel_eco_18` of `1a4c9ea`, both SIGNOFF PASS
(`signoff_newberg_mgi_17`, `signoff_mgi_channel_21`; release runs 5 and 6).
It was built before the repairs F7 to F10 of the design review, so it lacks
F7 and F8: a table write cut by the core reset alone can be answered SLVERR
and still land, and one `STATUS` read can show the sequencer stopped with a
swap still pending (see the integration notes, Known limitations). Its flat
core-clock skew misses the specification's 0.7 ns (0.740 ns at slow).

Release run 9 (`runs/release_9.rst`) laid out the current design from an
empty build folder. Its partition `mgi_channel_eco_22` is SIGNOFF PASS
(`signoff_mgi_channel_25`); its top `newberg_mgi_eco_27` did not finish
within the time the run had (see What is open). A later stage-by-stage build
from an empty build folder signed off the partition again
(`mgi_channel_eco_23`, `signoff_mgi_channel_26`) and routed the top's base
(`newberg_mgi_route_23`); its top ECO has not finished. Release 1.0 has not
been made.

The RTL, grid and flow carry the repairs of design review F1 to F10: each
diffuse tap restarts from a copy of fading entries 0 to 3, the output
register is cleared by the core reset, a `CONTROL` write during BIST is
refused, both rails reach the die edge on TopMetal2 at every supply tap
(with the opened VSS strap bridged on TopMetal1 and the partitions' VSS pins
extended to the south strap, sharing the straps' TopVia2 arrays), the func
constraints reserve 0.15 ns of skew between the `clk` and `axi_clk` pins, a
transfer cut by the core reset is answered by what happened to the word
(OKAY with the new word or SLVERR with the old one), a swap pending at a
stop takes effect at the stop, the partition balances its clock leaves once
more on its routed ECO's extraction, and a last stage of each level takes
gate pins that still break an antenna rule off their nets.

- Delivered partition (`mgi_channel_eco_18`, `signoff_mgi_channel_21`):
  SIGNOFF PASS, 30 checks passed. Setup +0.300 ns at slow, hold +0.062 ns
  at fast, IR drop 0.096%, power 87.7 mW.
- Delivered top (`newberg_mgi_eco_23`, `signoff_newberg_mgi_17`): SIGNOFF
  PASS. Setup +0.303 ns at slow, hold +0.058 ns at fast, no slew, load or
  fanout over, DRC and LVS clean, IR drop VDD 0.97% and VSS 0.95% fed at
  the supply taps against 1.1%, power 407.4 mW.
- Partition of the current design (`mgi_channel_eco_23`,
  `signoff_mgi_channel_26`, whose views the top's ECO reads): SIGNOFF PASS,
  30 checks passed. Setup +0.064 ns at slow (an input port budget, `cfg_addr`
  into `u_regs`), hold +0.091 ns at fast, IR drop VDD 0.100% and VSS
  0.092%, power 85.2 mW, port-register skew 0.197 ns at slow, DRC and LVS
  clean. Inside the partition `make check-clock-arrival-partition` reads a
  skew of 0.348 ns at slow and 0.239 ns at fast, with an insertion of
  1.669 ns from its pin. Release run 9's `mgi_channel_eco_22` passed too
  (`signoff_mgi_channel_25`, setup +0.172 ns, hold +0.063 ns).
- Top of the current design: not finished. Release run 9's ECO
  (`newberg_mgi_eco_27`) ended its full route and antenna rounds with no
  marker and no antenna net and was stopped in its first routed repair
  round; no ECO with the host-crossing repair has finished.

The RTL is frozen (see the specification's section RTL freeze); the changes
after the freeze are the gating of idle register groups (L5), the correction
unit's pipeline (L8), the registered gate flush (L13) and the repairs F1 to
F3, F7 and F8, each with its reason in the design review.

![The top after its ECO](doc/images/newberg_mgi_eco.png)

The top of `newberg_mgi_eco_23` after its ECO, drawn the same way from the
routed database. The host interface fills the east end under bank 1.

## Targets and results

Figures are of the delivered layout, which lacks F7 and F8: the
partition's sign-off `signoff_mgi_channel_21` (release run 5, on
`mgi_channel_eco_18`) and the top's `signoff_newberg_mgi_17` (release run
6, on `newberg_mgi_eco_23`). The own checks on the layout ran on both
finished levels (`mgi_channel_eco_18`, `newberg_mgi_eco_23`); those on the
netlists (scan, reset states, BIST, power ratio) ran on the top's layout
before its output stage (`newberg_mgi_eco_22`, two buffers fewer), as
marked. The partition of the current design is in the partition bullet
above. The partition's rows of `runs/signoff.csv`, against which sign-off's
record check compares, are those of `signoff_mgi_channel_25` (release run
9), and `signoff_mgi_channel_26` passed that check against them. The top's
rows are still those of release run 6.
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
| setup and hold, every mode, slow and fast | met | partition setup +0.300 ns at slow, hold +0.062 ns at fast; top setup +0.303 ns at slow, hold +0.058 ns at fast (+0.127 ns at slow) | `signoff` slack |
| flat timing over both levels | met | func setup +0.103 ns and hold +0.127 ns at slow, setup +2.669 ns and hold +0.058 ns at fast; shift setup +5.318 ns and hold +0.127 ns at slow, met at fast | `make check-flat-timing` |
| core-clock insertion and skew, flat | at most 5.1 ns and 0.7 ns | 4.703 ns and 0.740 ns at slow (fails), 2.082 ns and 0.347 ns at fast; inside each partition 1.825 ns from its pin with 0.624 ns of skew at slow, against the plan's 1.4 ns and 0.3 ns | `make check-clock-arrival` |
| `clk` to `axi_clk` pin skew | given for the chip | `axi_clk` up to 0.253 ns late and 0.245 ns early (fast; 0.648 and 0.733 ns at slow) | `make clock-pin-skew` |
| static IR drop at the virus power | 0.5% partition, 1.1% top | partition VDD 0.073%, VSS 0.096% (1.15 mV); top fed at the supply taps VDD 0.97% (11.7 mV), VSS 0.95% (11.4 mV) | `signoff` ir |
| supply taps | both rails on TopMetal2 at the die edge, 5 taps each | every tap reaches the edge; sources match the sign-off configuration (fails on release run 4's grid) | `make supply-taps` |
| power at the virus load | (for the IR budget) | partition 87.7 mW, top 407.4 mW | `signoff` power |
| idle power | at most 15% of full load | 11.2% (37.5 of 333.4 mW, typical corner) | `make check-power` (`newberg_mgi_eco_22`) |
| virus power | at least the sustained workload's | 108.2% (360.7 mW) | `make check-power` (`newberg_mgi_eco_22`) |
| BIST through the TAP on the final netlists | passes on all 14 SRAMs | passes, done after 5,386 cycles | `make check-netlist-bist` (`newberg_mgi_eco_22`) |
| scan shift through every chain | every chain, final netlists | partition 4 chains of 866 and 867; top 4 chains of 4,093 and 4,097 and one of 92; all pass | `make check-scan-LEVEL` (`newberg_mgi_eco_22`) |
| routing, antennas | clean | no marker, no open, no antenna net at either level | `signoff` routing, antenna |
| electrical | no slew, load or fanout over | clean at both levels; the top's least capacitance margin is 12.2 fF (`u_regs/place10378`, 287.8 of 300 fF at slow) | `signoff` electrical |
| DRC and LVS | clean | clean at both levels | `signoff` drc, lvs |
| TopMetal2 spacing (TM2.bR) | 5 um | no violation on the top's GDS | `make check-topmetal2` |
| utilization of own area | 52% partition, 54% top at the start | partition 54.3% start and 60.8% final; top 57.2% start and 68.2% final | `make check-utilization` |
| partition cells (synthesized) | at most 81,000 (1.5 times 54,000) | 54,574 | `signoff` size |

The maps of the drop at the virus power are in `doc/images`:
`ir_before_*` from the first grids (`runs/signoff_1.rst`) and `ir_after_*`
from `signoff_mgi_channel_21` and `signoff_newberg_mgi_17`, both drawn by
`scripts/ir_map.py` (`make ir-maps`) from the sign-off run's `ir` folder.

`DIFFUSE_TAPS` is 1. At one tap the partition synthesizes to about 52,000
logic cells, and two taps add about 10,500 more, so one tap is the value
nearest the planned 18,000. The partition is nearly three times the
requirements' estimate, because its 19 multipliers are built without a
full-adder cell.

## What is open

Every miss stands in `signoff/pending` with its figure, and the closure
classes C1 to C12 and the faults F1 to F10 in the design review say what was
tried. In short:

- No layout of the current design has finished at the top. Release run 9's
  top ECO (`newberg_mgi_eco_27`) missed func setup by 1.274 ns at slow after
  its full route, from `u_axi/request_address[13]` (`axi_clk`) through the
  address decode of `u_regs` into `u_seq/timer[8]` (`clk`), on two long nets
  of 240 and 267 fF. These paths between `axi_clk` and `clk` cross about
  1 mm of the strip on weak cells that the repairs leave alone while their
  slack is positive: on sign-off's extraction of the routed base
  `newberg_mgi_route_23` they read +0.42 ns, with a `sg13g2_buf_2` driving
  272 fF. The top's ECO hook now sizes up the slow drivers of these paths
  and repairs them once with 1 ns more uncertainty between the two clocks.
  In a trial of the ECO's steps up to its legalization the worst `axi_clk`
  to `clk` path read +1.08 ns and the worst `clk` to `axi_clk` path
  +0.44 ns (`runs/newberg_mgi_eco_28.rst`). No whole top ECO with the hook
  has finished, so the delivered layout lacks F7 and F8, and the top's
  sign-off, the own checks on both levels together, the hand-off views and
  their read-back, the pin table, the IR maps and the integration notes'
  figures have not been made on a layout of the current design. From the
  stage times of release run 9 on this machine, a whole `make signoff`
  takes about 8 h: the partition to its routed base 1 h, its ECO 1.5 h
  with the top's base beside it, the top's ECO over 3 h beside the
  partition's sign-off, then the top's stages after it and its sign-off.
- Flat core-clock skew is 0.740 ns at slow on the delivered layout against
  the specification's 0.7 ns (`make check-clock-arrival` on
  `newberg_mgi_eco_23`, `flat_clock_skew`), 0.624 ns of it inside each
  partition, whose insertion is 1.825 ns from its pin against the plan's
  1.4 ns (C1, C5, F9). With the routed leaf balance of F9, the partition
  of release run 9 reads 0.327 ns at slow and 0.207 ns at fast inside
  itself, with an insertion of 1.685 ns from its pin (`make
  check-clock-arrival-partition`). Over both levels, on the top ECO's
  database after its full route and before its routed repair rounds, the
  check reads 0.596 ns at slow and 0.232 ns at fast, insertion 4.521 ns;
  no finished layout of the current design has been checked. Sign-off's `clocks`
  passes at both levels of the delivered layout.
- The own checks on the netlists (scan, reset states, BIST, power ratio)
  ran on `newberg_mgi_eco_22`, before the output stage added two buffers at
  SRAM outputs; those on the layout ran on `newberg_mgi_eco_23`. The
  idle-gate check reads the RTL: it passed and failed on its bad case in
  release run 9 on the current RTL. The other bad cases and the hand-off
  views with their read-back did not run on the delivered layout.
- The partition's timing views carry one arc for each output (C3), and the
  top's ECO keeps its 0.84 derate of the partitions' early delays. The
  read-back windows of the integration notes are from
  `newberg_mgi_views_11` and were not measured again.
- The diodes at the partitions' edges were not checked with a stricter
  antenna deck.
- Mutants that survive the bench (`runs/mutants.rst`): four change only how
  often clocks run while idle; sign-off's bench may not look inside the
  design, so `make check-idle-gates` covers them as an own check.
- The four ECO scripts (`eco.tcl`, `eco_hold.tcl`, `eco_outputs.tcl`,
  `eco_antennas.tcl`) each write out the same finishing steps (fill,
  extraction, SPEF for each corner, slack report) and the same handling of
  markers and antenna nets, and `eco_hold.tcl` reads the violators of
  `report_check_types -max_slew` with the same expression as `eco.tcl`. Joining them into shared procedures changes
  the inputs of every ECO stage, so it waits for a layout run that can take
  it.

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
`signoff run --early` at both levels, the four-state reset simulation, the
bad cases on which the own checks must fail, and the bench's own bad cases
(`make test-bench-faults`).

| target | does |
|---|---|
| `make synth-LEVEL` ... `make final-LEVEL` | the flow of `mgi_channel` or `newberg_mgi` by stage: synth, floorplan, gpl, place, cts, route, final (GDS) |
| `make parasitics-LEVEL` | sign-off's extraction of the routed level at each corner, the input of its ECO |
| `make eco-LEVEL` | setup, hold, slew, load, clock-pin and antenna repair on the routed database with sign-off's extraction, as the variant `eco`, which is the level's hand-off; then each level repairs once more on the routed ECO and its extraction (`flow/common/eco_hold.tcl`): the partition hold, slew, load and setup, the top the same in two rounds, the second on the first's route |
| `make eco-antennas-LEVEL` | the last stage of each level on its finished ECO (the top's after `eco-outputs-newberg_mgi`): each gate pin that still breaks an antenna rule is taken off its net by an `sg13g2_buf_8` beside it (four times the gate area), the changed nets are routed again, and the level is finished again in place (`flow/common/eco_antennas.tcl`); where no net breaks a rule, the finished files stay as they are; the level's views, sign-off and own checks, and the top's ECO, wait for the partition's |
| `make eco-outputs-newberg_mgi` | a stage of the top on its finished ECO: each SRAM output above 56 fF on the ECO's extraction gets a buffer beside its pin, and the level is finished again in place (`flow/newberg_mgi/eco_outputs.tcl`); antenna nets are left to the antenna stage after it |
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
| `make test-bench-faults` | the top's bench built outside sign-off (Verilator, kit SRAM and cell models, `scripts/bench_run.py`) on three copies of the RTL whose BIST controller keeps its march element, checkerboard bit or data bit through the core reset; the `mbist` run must fail on a BIST started after a cut |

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
