Correction unit mapped without the generic gate step
====================================================

Cause
-----

On the first layout of the correction unit's new pipeline
(``newberg_mgi_route_9``, ``signoff_newberg_mgi_8``) the worst path ran from
``real_high`` into ``real_rounded`` through 28 gates, a chain of
``nand2``/``o21ai`` pairs with one pair a bit, and took 10.8 ns at the slow
corner. The same netlist timed without wires takes 3.8 ns on that path, so
the chain's depth, not its wiring alone, sets how much the layout costs.

The flow's synthesis maps the carry trees that Yosys builds in three steps:
``techmap`` with the flow's Kogge-Stone map, the generic ``abc -fast`` step
in the fine stage of ``synth``, and ABC's area script against the kit. A
standalone synthesis of ``mgi_correction`` with the flow's scripts, timed at
slow_1p08V_125C without wires (``set_load`` of 20 fF on the outputs only),
compares the mappings:

.. list-table::
   :header-rows: 1

   * - mapping
     - into ``real_rounded``
     - into ``real_high``
     - into ``real_quarter``
     - unit area
   * - as in the flow (ABC area script)
     - +3.127 ns, 28 gates
     - +2.907 ns, 30 gates
     - +2.434 ns, 37 gates
     - 189,477 um2
   * - ABC speed script (``ABC_AREA = 0``)
     - +2.394 ns, 27 gates
     - +2.341 ns, 28 gates
     - +1.609 ns, 30 gates
     - 202,672 um2
   * - no generic step, Kogge-Stone
     - +4.104 ns, 17 gates
     - +4.113 ns, 18 gates
     - +3.545 ns, 23 gates
     - 246,291 um2
   * - no generic step, Brent-Kung
     - +3.829 ns, 25 gates
     - +3.730 ns, 21 gates
     - +3.372 ns, 24 gates
     - 199,543 um2
   * - no generic step, Han-Carlson
     - +4.095 ns, 17 gates
     - +4.517 ns, 15 gates
     - +3.335 ns, 24 gates
     - 220,529 um2
   * - no generic step, Sklansky
     - +4.357 ns, 17 gates
     - +3.963 ns, 20 gates
     - +3.327 ns, 28 gates
     - 208,818 um2
   * - the flow's hook below (Sklansky)
     - +4.153 ns, 18 gates
     - +4.025 ns, 19 gates
     - +3.409 ns, 24 gates
     - 207,869 um2

The flow's wrapped-operator synthesis (``SYNTH_WRAPPED_OPERATORS``) needs a
hierarchical database in OpenROAD, which this flow does not use; its netlist
timed +4.449 ns into ``real_rounded`` (11 gates) but +1.941 ns into
``real_quarter`` (16 gates). Without the generic step for the
whole top (``newberg_mgi_route_9c``) the top's cells grew by 16% and its
global route overflowed 18,810 edges, so only the unit skips it.

Change
------

The top's canonicalization hook now maps the correction unit alone to kit
cells (``flow/newberg_mgi/correction_map.tcl``, commit ``8cb4453``): the
coarse and fine passes of ``synth`` without ``abc -fast``, Sklansky carry
trees, the flow's register naming, flip-flop mapping and ABC area script.
The flow's synthesis then finds no generic cell in the unit and leaves it as
it is. The hook fails if it finds no unit, or more than one, or if a generic
cell is left. The RTL is unchanged. In the top the unit's cells take
209,644 um2, and the top's synthesized area is 524,007 um2 with its two
SRAMs.

Layout (``newberg_mgi_route_10``)
---------------------------------

The top was built again from synthesis at commit ``8cb4453`` on the
partition's ECO of commit ``b109efa``, eight threads. Figures are the flow's
own estimates unless sign-off is named:

.. list-table::
   :header-rows: 1

   * - stage
     - this run
     - ``newberg_mgi_route_9``
   * - placement repair
     - +0.59 ns
     - -0.07 ns
   * - after the tree's setup repair
     - -0.66 ns (22 endpoints, scenario bank 0's read-capture gate enable)
     - -0.56 ns
   * - global route, before its repair
     - -0.11 ns, 1,098 overflow, 3.28 m
     - -1.00 ns, 531 overflow, 3.22 m
   * - after the repair of global routing
     - -0.83 ns
     - -2.51 ns
   * - detailed routing
     - 20 passes in 27 minutes, 8 shorts left
     - 20 passes in 72 minutes, 4 markers left

The correction unit no longer leads any of these lists. On the placement
estimate of the global-routed database the worst register paths are the
combiner's ``pair`` sums (-0.93 ns), whose capture registers sit beside
partitions a millimetre apart. The repair after global routing found 758
hold endpoints (worst -0.60 ns at scenario bank 1's data inputs and the
combiner's scan inputs), since the tree repairs setup only, and the design
grew from 29,689 to 30,724 cells in it; after legalization setup read
-0.83 ns where it had read -0.11 ns.

On sign-off's extraction of the routed layout, as the ECO read it, setup
was -1.553 ns at the slow corner (253 violators) and hold -0.214 ns (29).
The worst path is the enable of a correction unit clock gate
(``u_correction/g_gate[5].u_gate``, design review L10): ``core_rst_n`` is
launched at 3.93 ns after six buffers of the core reset, one ``nand3_1``
drives 323 fF with a 4.3 ns slew to the gate, which the tree builder moved to
the middle of its registers, and the gate's clock arrives at 2.30 ns, ahead
of its own subtree, with 0.915 ns of setup time at that slew.

Sign-off before the ECO (``signoff_newberg_mgi_9``)
---------------------------------------------------

A whole ``signoff run`` of the routed layout before its ECO, on a copy of
the top's configuration that names the base database and GDS (the copy is
not committed), with bench, coverage and mutants at both modes and corners:

.. list-table::
   :header-rows: 1

   * - check
     - ``signoff_newberg_mgi_9`` (this layout)
     - ``signoff_newberg_mgi_8`` (``newberg_mgi_route_9``)
   * - setup, slow corner
     - -1.553 ns, 181 endpoints, 49.4 ns in all (``core_rst_n`` into
       ``u_correction/g_gate[5]``'s enable)
     - -4.637 ns, 262 endpoints, 156.7 ns in all (``real_high`` into
       ``real_rounded``)
   * - hold
     - -0.141 ns slow, -0.139 ns fast (``u_combiner/pair[10]`` into a
       scan input of ``u_correction/valid[4]``)
     - -0.080 ns fast
   * - routing
     - 8 shorts of one net (``net10524``) with ``u_ch1`` at its edge
     - 4 markers, 3 shorts to the supply
   * - LVS
     - 15 faults at ``u_ch1``'s edge, the same net touching its inner Metal3
     - 2 supply shorts
   * - antenna
     - 110 nets
     - 128 nets
   * - slews, slow corner
     - 50 pins (worst 4.359 ns at ``u_correction/g_gate[5]``'s enable)
     - 53 pins
   * - loads, slow corner
     - 8 pins (worst 460.9 fF against 300 at ``place10526/X``)
     - 29 pins
   * - clock-pin slew, typical corner
     - 19 pins over 150 ps (worst 451.5 ps at ``bist_fail_in[0]``)
     - 21 pins
   * - bench, coverage, gatesim, equivalence, crossings, IR, power, grid,
       placement, macros, SDC
     - pass
     - pass (bench, coverage and mutants not run)

ECO
---

The ECO read sign-off's extraction of the routed layout (setup -1.553 ns,
hold -0.214 ns, 253 and 29 violators). Its timing repair stopped with
GRT-0703 after 14 moves (``newberg_mgi_eco_8``), and the sizing-only repair
that followed stopped the same way. Restarting the repair inside a new
incremental route (commit ``a1aa8b7``, ``newberg_mgi_eco_9``) met GRT-0703
again within a few moves, three times, and the sizing-only repair then
stopped with GRT-0013 when it merged two nets. The ECO now closes the
incremental route when its repair stops with GRT-0703 and goes on without
a global route, on placement estimates of the changed nets, and the level
is then routed again in full (commit ``20299ea``). The partition's ECO never
reaches that branch, and its stages were not run again.

In ``newberg_mgi_eco_10`` the repair sized up 174 cells and put in 38
buffers and 234 hold buffers, one rebuffer chain of three cells came out,
and the ECO's estimate read -1.619 ns with three setup violators, all at
clock-gate enables (``u_correction/g_gate[5]`` first). The full route ended
its 20 passes with 19 markers; its seventh pass ran on one thread for 18
minutes. The antenna round then found 127 nets, and the detailed route after
their diodes started from 12,575 markers; its seventh pass again ran on one
thread, and the run was stopped after 28 minutes in it. That ECO would not
have written a database with markers left; it now writes one and leaves the
markers to sign-off's routing, DRC and LVS checks (commit ``00fc92c``).

``newberg_mgi_eco_11`` ran the same ECO at that commit with seven threads in
a folder of its own. Its repair and full route repeated those of
``newberg_mgi_eco_10`` marker for marker (19 after 20 passes), and the
antenna round's route again stalled in its seventh pass, on one thread at
8.5 GB; it was stopped after 40 minutes there, so the top of this RTL has no
ECO database. The antenna round reroutes nearly the whole level after its
diodes go in, and the one tile that stalls the seventh pass is the cause to
find next; an antenna repair that needs no second full detailed route (for
instance before the full route, on its global route) is the alternative.

Own checks before the ECO
-------------------------

On the netlist written from the routed database (diodes included) and the
flow's extraction, with the partition's ECO of commit ``b109efa``:

.. list-table::
   :header-rows: 1

   * - check
     - slow
     - fast
   * - flat setup, func
     - -1.251 ns, TNS -22.7 ns (``u_combiner/capture`` into ``pair``)
     - +2.241 ns
   * - flat hold, func
     - -0.184 ns (``u_ch0``'s BIST flag into ``bist_fail_in[1]``)
     - -0.163 ns (``u_ch0``'s ``chout_valid`` into the combiner)
   * - flat setup and hold, shift
     - +5.226 ns, -0.184 ns
     - +6.367 ns, -0.164 ns
   * - flat clock insertion and skew
     - 4.219 and 1.220 ns
     - 2.026 and 0.634 ns

The partition clock pins arrive 0.077 ns apart, each partition keeps 0.809
ns of skew inside, and the top registers and SRAMs stand +0.259 to +0.903
ns from the pins' time plus the partition's insertion (plan: +/- 0.3 ns).
The ``rst_n`` hold miss of ``newberg_mgi_route_9`` is gone. The memory BIST
through the TAP passes on all 14 SRAMs (done 5,386 cycles after the start),
and a pattern shifts through all five scan chains (3,927, 3,931, 3,927,
3,931 and 92 flops).
Utilization of the top's own area is 57.0% at the floorplan (target 54%)
and 66.4% routed, and TopMetal2 spacing passes (69 straps). ``make
check-power`` first failed to run on this netlist: OpenSTA's ``read_vcd``
stopped with ``Error: stoll``. The same idle dump without the SRAM models'
real variables (access times such as ``r34824.78``) read in full, so the
check now drops them (commit ``68825f5``); idle then read 11.7% of the
sustained workload (36.4 of 311.7 mW) and virus 108.8% (339.0 mW), both
passing.
