Correction unit pipeline, generic mapping and hold repair after the tree
========================================================================

Inputs of the correction unit
-----------------------------

Before its ECO the top missed setup by 1.387 ns (``signoff_newberg_mgi_6``)
from the adder trees' ``sum_data`` registers into the correction unit's
``real_quarter`` registers. The ``sum_data`` registers spread over 1.8 mm of
the strip (x = 767 to 2,609 um), and each bit feeds 32 Booth row selects, so
3.2 ns of the 8.3 ns arrival went to the wire and the fan-out::

    u_combiner/sum_data[83]$_DFF_P_/Q (sg13g2_sdfrbpq_1)   122 fF  0.877   4.905
    fanout12982/X (sg13g2_buf_1)                           136 fF  0.899   5.804
    u_correction/_13893_/Y (sg13g2_inv_2)                  152 fF  0.785   6.590
    u_correction/place11063/X (sg13g2_buf_1)                92 fF  0.669   7.259

The unit now takes its inputs into registers of its own in the stage that
carried no logic (commit ``dc46e8a``). The latency stays n + 20, and the gain
copy is held one cycle longer. After the ECO of ``newberg_mgi_eco_5`` the same
path also held 36 rebuffer cells in a row (5.5 ns), so the ECO now takes
rebuffer chains out after its own repair where a level sets
``REBUFFER_CHAIN_LIMIT`` (commit ``8318f2d``).

Second multiply half
--------------------

The first run with registered inputs (``newberg_mgi_cts_9a``, commit
``dc46e8a``, stopped in global routing) placed at -0.61 ns, and after the tree's repair the worst path was
the sum of the four shifted quarters into ``real_rounded``, at -1.107 ns:
45 gates, 7.5 ns from ``real_quarter`` to ``real_rounded``. That sum is now
split: the quarters are added in pairs in one stage, the pairs in the next,
and the output register takes the saturation (commit ``4b51077``). The unit
gains 168 registers and keeps its latency. Placement repair then ended at
-0.07 ns (``newberg_mgi_route_9b``).

Mapping of the adders
---------------------

Both multiply halves map to ripple chains of ``nand2``/``o21ai`` pairs, one
pair a bit, although Yosys builds Brent-Kung carry trees. The generic
``abc -fast`` step in the fine stage of ``synth`` maps them to ripple before
the kit's mapping. A standalone synthesis of the correction unit at the slow
corner, without wires, gave:

.. list-table::
   :header-rows: 1

   * - mapping
     - quarter sum
     - sum of the pairs
     - unit area
   * - as in the flow
     - 5.79 ns
     - 4.55 ns
     - 174,717 um2
   * - without the generic step (``synth -noabc``)
     - 3.97 ns
     - 2.70 ns
     - 191,836 um2

A Kogge-Stone sum written out in the RTL came back from the same two steps
as a ripple chain as well (3.88 ns), and the mapper's delay target (``ABC_CLOCK_PERIOD_IN_PS``) changes
nothing, because the flow's mapping scripts take no delay target. A top run
with ``SYNTH_ARGS = -noabc`` (``newberg_mgi_route_9c``, stopped in global routing) grew the top's cells
from 493,088 to 572,286 um2 and 29,533 cells, and its global route ended with
18,810 overflow edges and 4.32 m of wire, against 318 and 3.19 m in
``newberg_mgi_route_8``. The flow keeps the generic step.

Hold repair after the tree
--------------------------

In ``newberg_mgi_route_9b`` and ``newberg_mgi_route_9c`` the tree's repair
first reached -0.24 and -0.60 ns in setup. Its hold repair then put in 578
and 777 buffers (hold -0.65 and -0.78 ns; in the second run 838 endpoints,
worst at scenario bank 1's data inputs), and after their legalization the
worst setup read -5.22 and -2.42 ns. In the second run the worst path ran from ``real_low`` to ``real_rounded`` through
13 gates at 0.4 to 0.9 ns each, with 30 to 80 fF on every net: the adder's
cells had been pulled apart. The top's tree now repairs setup only
(``CTS_REPAIR_TIMING_ARGS = -setup``, commit ``60bc85a``), and hold is
repaired after global routing and in the ECO.

Route and sign-off before the ECO
---------------------------------

With the tree's repair on setup only, the tree ended at -0.56 ns (chain
removal included, 11 chains of 210 cells). Global routing then read -1.00 ns
with 531 overflow edges (318 in ``newberg_mgi_route_8``), and its repair,
which only sizes cells here (527 sized up) and legalizes them, left -2.51 ns.
Detailed routing needed all 20 passes (72 minutes with 8 threads) and ended
with 4 markers, three of them shorts to the supply (two of the correction
unit's nets and ``sum_data[19]``).

Sign-off on that layout (``signoff_newberg_mgi_8``, a copy of the top's
configuration on the base layout, without bench, coverage, mutants and DRC)
read setup -4.637 ns::

    setup/func/slow_1p08V_125C  -4.6367 ns, u_correction/g_difference[0].real_high[11]$_DFF_P_/Q
                                to u_correction/g_difference[0].real_rounded[20]$_DFF_P_/D;
                                262 of 6060 endpoints miss, by 156.7 ns in all

The worst quarter path shows why. Its cells stand far apart, and one
``xnor2_1`` drives 172 fF with a 2.2 ns slew, while the launching branch
arrives 0.63 ns after the capturing one::

    u_correction/g_difference[0].difference_q[17]$_DFF_P_/Q  96 fF  0.611  0.777   5.519
    u_correction/_23247_/Y (sg13g2_xnor2_1)                 172 fF  2.205  1.809   8.774
    u_correction/_23251_/Y (sg13g2_nand2b_1)                 29 fF  0.609  1.033   9.807

The unit's 16,629 cells span 1.75 mm of the strip (x = 1,172 to 2,918 um
for 80% of them). The two RTL changes took logic out of the worst paths,
but on this layout those paths carry long nets driven by small cells, and
the repair after global routing, which sizes and legalizes cells, cost 1.5
ns. The worse figure against ``newberg_mgi_route_8`` (-1.387 ns) comes from
the layout, not from the logic depth, and the unit's placement is the next
thing to fix.

Own checks before the ECO
-------------------------

The flat checks now read netlists written from the final databases, which
hold the diodes at the partitions' edges, and every loaded net is annotated
(79 to 89 were not before). On this layout before its ECO:

.. list-table::
   :header-rows: 1

   * - check
     - slow
     - fast
   * - flat setup, func
     - -3.801 ns (correction unit)
     - +1.938 ns
   * - flat hold, func
     - -0.336 ns (``rst_n`` into the core reset synchronizer)
     - -0.114 ns (same path)
   * - flat clock insertion and skew
     - 4.542 and 1.318 ns
     - 2.171 and 0.677 ns

Each partition keeps 0.809 ns of skew inside, the top registers spread over
0.639 ns, and the partition clock pins arrive 0.040 ns apart. In shift mode
setup is met (+5.240 ns slow) and hold misses on the same ``rst_n`` path.
A pattern shifts through all five scan chains (3,927, 3,931, 3,927, 3,931
and 92 flops), the memory BIST through the TAP passes on all 14 SRAMs of this netlist
(done 5,386 cycles after the start), and idle and virus power read 11.2% and
108.8% of the sustained workload (34.9 and 338.1 of 310.8 mW).

ECO
---

The first ECO of this layout (``newberg_mgi_eco_6``) stopped twice with
GRT-0703 right after the chain removal, once with the repair after it on
placement estimates: the removal itself fails inside an incremental global
route. The ECO now closes that route before the removal and opens it again
after. Its setup repair took -4.637 ns to -1.780 ns on its estimate (1,448
buffers, 395 hold buffers), 85 chains of 1,076 rebuffer cells came out, and
the repair after them ended at -1.806 ns with 55 setup violators. Every
signal net was then routed again. Its detailed route was stopped in its
ninth pass, with 2,306 markers after the eighth, so the ECO's own extraction,
its sign-off, DRC and the own checks on its netlist were not run in this
round.
