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
`scripts/layout_picture.py` (`make picture`); `doc/images` also holds the
partition, with its delay line in the south and its reflection and fading
tables stacked at the west edge above it.

The design is **not signed off**. Both levels have been routed to GDS twice,
and the partition has had three whole `signoff run`s and the top two
(`runs/signoff_1.rst`, `runs/signoff_2.rst`). The partition now routes without overflow, and its
routing, antennas, DRC, LVS and gate-level runs pass; it still misses setup,
slews and clock-pin slews. The top's strip still overflows at its east end,
and its routing, DRC, LVS, antennas, timing and clocks fail. The RTL is
frozen (see the specification's section RTL freeze); one change after the
freeze gated the idle register groups, with its reason in the design review
(L5).

## Targets and results

Figures are from the layouts of commit `e1bd217` (runs
`mgi_channel_route_4` and `newberg_mgi_route_3`, sign-off runs
`signoff_mgi_channel_2` and `signoff_newberg_mgi_2` in `runs/runs.csv`)
unless stated. Those layouts were made before commit `a230c7b`, which holds
the outline at its frozen figures, so their outline is the one derived from
the gated RTL (partition 1,090.08 x 1,512.00 um, die 4,454.40 x 1,761.48
um). Timing is at slow_1p08V_125C and fast_1p32V_m40C, with 5% OCV and
0.21 ns of setup uncertainty.

| target | requirement | measured | run |
|---|---|---|---|
| throughput | one sample per cycle on every stream | 100% (`bench_throughput_pct`) | `signoff` bench |
| latency beyond the image delay | at most 24 cycles, equal in all channels | 20 cycles (`bench_latency_cycles`) | `signoff` bench |
| bench on the RTL | every run passes, at both levels | 16 of 16 at the top, 14 of 14 as `dut.u_ch0` to `u_ch3` | `signoff` bench |
| coverage | 90% of lines and branches | top 99.57% and 99.18%, partition 100% and 100% | `signoff` coverage |
| mutants | 26 of 30 and 14 of 20 | both levels pass | `signoff` mutants |
| bench on the netlists | every run from random starts | passes at both levels | `signoff` gatesim |
| equivalence, RTL against netlist, structure, crossings | pass | pass at both levels | `signoff` |
| setup and hold, every mode, slow and fast | met | partition setup -1.02 ns (16 endpoints), hold met (frozen outline: -1.14 ns and -0.095 ns); top setup -2.57 ns (281 endpoints), hold -0.25 ns | `signoff` slack |
| flat timing over both levels | met | func: setup -2.121 ns slow, hold -0.436 ns slow and -0.137 ns fast; shift: setup met, hold as func; 128 top nets without parasitics | `make check-flat-timing` |
| core-clock insertion and skew, flat | at most 5.1 ns and 0.7 ns | 3.994 ns and 1.759 ns (slow) | `make check-clock-arrival` |
| partition insertion (plan) | 1.4 +/- 0.15 ns, skew 0.3 ns | mean 1.51 to 1.57 ns, skew 0.57 ns | `make check-clock-arrival` |
| static IR drop at the virus power | 0.5% partition, 1.1% top | partition 0.10% (1.20 mV); top VDD 1.04% (12.5 mV), VSS not analysed because one tap missed the derived outline's straps | `signoff` ir |
| idle power | at most 15% of full load | 11.5% (34.7 of 302.3 mW, typical corner, final netlists with SPEF) | `make check-power` |
| virus power | at least the sustained workload's | 109.4% (330.7 mW) | `make check-power` |
| BIST through the TAP on the final netlists | passes on all 14 SRAMs | passes (done after 5,386 cycles) | `make check-netlist-bist` |
| scan shift through every chain | every chain, final netlists | partition 4 chains of 826 and 827; top 4 chains of 3,894 and 3,898 and one of 92; all pass | `make check-scan-LEVEL` |
| routing, antennas | clean | partition clean; top 926 router markers after four passes, 206 shorts, 393 antenna nets | `signoff` routing, antenna |
| DRC and LVS | clean | partition clean; top: 464 LVS faults where wires run into partition 3 and 35 shorts, no DRC figure (the deck was killed for lack of memory) | `signoff` drc, lvs |
| TopMetal2 spacing (TM2.bR) | 5 um | no violation | `make check-topmetal2` |
| utilization of own area | 52% partition, 54% top at the start | passes at both levels | `make check-utilization` |
| partition cells (synthesized) | at most 54,000 (1.5 times 36,000) | 53,618 | `signoff` size |

`DIFFUSE_TAPS` is 1. At one tap the partition synthesizes to about 52,000
logic cells, and two taps add about 10,500 more, so one tap is the value
nearest the planned 18,000. The partition is nearly three times the
requirements' estimate, because its 19 multipliers are built without a
full-adder cell.

## What is open

Every miss of the sign-off runs stands in `signoff/pending` with its figure.
In short:

- The top's strip still overflows by 3,224 gcell edges, nearly all between
  x = 3,250 and 4,000 um, where partition 3's pins and the east-end units
  meet under scenario bank 1 (design review L4). Repair after global routing
  is skipped at the top while it overflows, and its detailed routing stops
  after four passes, so routing, antennas, DRC, LVS, slews and timing fail
  there.
- The clock trees miss the plan: the top's tree clocks the partition pins
  about 0.9 ns too early (flat skew 1.759 ns, L7), the partitions keep
  0.57 ns of skew inside, and root buffers of the axi_clk and capture trees
  drive 16 sinks against 8.
- The partition misses setup by 1.02 ns on its synchronous reset fan-out
  and keeps some slew and load misses at SRAM pins. `make eco-LEVEL`
  repairs a routed level as a scripted stage (run `mgi_channel_eco_1`), but
  it reads the flow's single extraction and is not yet part of the chain
  that `make signoff` runs.
- The layouts above were made with the derived outline. The flow now holds
  the frozen one, and the partition rebuilt with it (commit `a230c7b`) ends
  in SIGNOFF OPEN with 26 checks passed and only slack, clocks and
  electrical open (`signoff_mgi_channel_3`). The top has not been rebuilt on
  it yet.
- `make signoff` from a clean checkout was run once, on commit `f69883b`
  (before this round of changes): it rebuilt both levels, ran both sign-off
  runs and every own check in 4 hours 50 minutes, and failed as the layouts
  of that commit do (`runs/signoff_2.rst`). It has not been run on the
  current commit.
- The hand-off views (`make views-LEVEL`) have not been built.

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
| `make eco-LEVEL` | setup, hold, slew and load repair on the finished level's routed database, as the variant `eco` |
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
