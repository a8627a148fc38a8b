Registered gate flush, new trees and strip adjustments, both levels
===================================================================

This round rebuilt both levels on the commits up to ``2669313``: the
registered flush at every clock gate (design review L13, C6), the
partition's leaf-balanced tree (C1, ``runs/mgi_channel_cts_4.rst``), the top's
tree hook (C5, C9, ``runs/newberg_mgi_cts_11.rst``), the top's global-route
adjustments and antenna repair on the global route (C4, C7, C9), and the
ECO's chain removal and slew repair at the partition (C2). The partition
was built with ``make final-mgi_channel`` and ``make abstract-mgi_channel``
(runs ``mgi_channel_route_10`` and ``mgi_channel_eco_5``). The top
(``newberg_mgi_route_11``) was placed and routed against the views of the
partition's routed layout before its ECO, because the partition's ECO fell
back to a full reroute and would have held the top back by 45 minutes; its
sign-off reads the partition's ECO views, as ``signoff/newberg_mgi.toml``
names them, and its GDS was merged again with the partition's ECO layout.
The top had no ECO in this round.

Partition
---------

The tree hook brought the placed tree to the figures of
``runs/mgi_channel_cts_4.rst``. Global routing read -2.79 ns before its
repair and +0.05 ns after. Detailed routing ended clean, but the flow's
antenna loop after it found 13, 2, 1, 1 and 1 violations and routed the
level again each time, so the stage took 74 minutes.

The ECO read the partition at -0.542 ns of setup with 213 slews on
sign-off's extraction. Its repair stopped with GRT-0703, so the level was
routed again in full. The repair reached +0.306 ns on its estimate; the
ECO's own extraction after the full route read -0.576 ns::

    ECO before slow: worst setup slack -0.542 ns, worst hold slack 0.103 ns
    ECO repair stopped with GRT-0703; the incremental route is closed and the repair goes on without it
    ECO after the chain removal slow: worst setup slack 0.306 ns, worst hold slack 0.208 ns
    ECO detailed routing left 0 markers and 0 antenna nets
    ECO after slow: worst setup slack -0.576 ns, worst hold slack 0.234 ns

The repair that GRT-0703 stopped left ``hold15304`` in place with none of
its pins connected, which sign-off's structure check fails. The ECO now
takes such cells out (commit ``eff84c3``); this layout predates that.

Sign-off of the partition's ECO layout (``signoff_mgi_channel_8``, the whole
run, 48 minutes) ended FAIL with 25 checks passed: ``structure`` fails on
that one cell, and ``record`` because ``runs/signoff.csv`` still holds the
figures of the layout before. Open are ``slack``, ``clocks`` and
``electrical``::

    fail setup/func/slow_1p08V_125C: -0.031815 ns (at least 0), cfg_addr[10] to u_regs/cfg_rdata[12]$_SDFF_PN0_/D; 1 of 6963 endpoints miss
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_refl_ram/u_macro/A_WEN 0.6609 ns (at most 0.5952)
    fail slew/func/typ_1p20V_25C: 193.37 ps (at most 150), u_phase_ramp/phase[26]$_SDFF_PP0_/CLK; 8 of 3334 pins over

The own check of clock arrival inside the partition
(``scripts/clock_arrival.tcl``, SCOPE=partition, on the ECO's netlist and
SPEF) read:

    GROUP registers   3338 sinks  min 1.755  max 2.342  mean 1.893  skew 0.587 ns   (slow)
    GROUP registers   3338 sinks  min 0.808  max 1.099  mean 0.863  skew 0.291 ns   (fast)

.. list-table:: Partition before and after
   :header-rows: 1

   * - figure
     - ``signoff_mgi_channel_7`` (``b109efa``)
     - ``signoff_mgi_channel_8`` (this round)
   * - setup, slow
     - -0.179 ns, 9 endpoints
     - -0.032 ns, 1 endpoint
   * - hold, fast
     - +0.054 ns
     - +0.014 ns
   * - slews over the limit, slow
     - 6 (``A_DIN``, worst 0.928 ns)
     - 1 (``A_WEN``, 0.661 ns)
   * - port register skew
     - 0.569 ns (fails)
     - passes
   * - clock pins over 150 ps, typical
     - none
     - 8 (worst 193 ps)
   * - skew inside, slow and fast (own check)
     - 0.826 and 0.433 ns
     - 0.587 and 0.291 ns
   * - cells (synthesis), power, IR drop
     - 53,618, 82.8 mW, 0.096%
     - 53,762, 85.7 mW, 0.084%

The 25-cell rebuffer chain of the old worst path did not form again, so the
chain removal took nothing out. The ``A_DIN`` slews are gone. The ECO's
clock-pin step put 13 leaf buffers on slow clock pins, which the partition
no longer allows after this round (``ECO_CLOCK_PIN_BUFFERS``,
``runs/mgi_channel_eco_4.rst``); with them the skew at slow stayed 0.587 ns.

Top
---

The tree hook (``runs/newberg_mgi_cts_11.rst``) ran in 7 minutes: 208 far
sink groups, 205 of them moved to a near tap, 4 repeaters, 2 nets split, 33
idle buffers out, and delay cells behind early gates, at the ``axi_clk``
root (-2.800 to -0.085 ns from its target) and ahead of early leaf nets.
The flow read -0.66 ns of setup after the tree.

With 0.1 on Metal3 and 0.05 on Metal4 and Metal5, global routing ended with
103 gcell edges of overflow (1,098 in ``newberg_mgi_route_10``) and 3.20 m
of wire. Its repair took setup from -0.28 to +0.05 ns and hold from -0.58
to +0.02 ns (612 hold endpoints, against 758). Antenna repair on the global
route first stopped with GRT-0232, because it rerouted without accepting
congestion; with the level's ``-allow_congestion`` passed on, it took 85
nets to none with 88 jumpers and 17 diodes. Detailed routing took 18
passes and 37 minutes and left one short between VDD and
``u_correction/_02820_`` on Metal2::

    [INFO GRT-0096] Final congestion report:
    Total          1011940        367218           36.29%             3 /  2 / 103
    [INFO DRT-0199]   Number of violations = 25137.
    [INFO DRT-0199]   Number of violations = 853.
    [INFO DRT-0199]   Number of violations = 18.
    [INFO DRT-0199]   Number of violations = 1.

The first sign-off of the routed top failed extraction on 160 nets. The
tree hook had given 192 new clock nets the names of their buffers
(``clock_group11203`` was both), and the SPEF reader and Yosys took them for
one object. The hook now names the nets apart (commit ``d30c47e``). For this
round the nets were renamed in a copy of the routed database
(``6_final_renamed.odb``, 192 nets, no other change), and sign-off
``signoff_newberg_mgi_10`` ran on that copy with a configuration that names
the base layout, every check but DRC, bench, coverage and mutants (the
bench, coverage and mutants of this RTL passed in CI). It ended FAIL with
19 passed::

    fail setup/func/slow_1p08V_125C: -0.9381 ns (at least 0), u_correction/g_difference[0].real_low[22]$_DFF_P_/Q to u_correction/g_difference[0].real_rounded[20]$_DFF_P_/D; 129 of 6108 endpoints miss, by 29.84 ns in all
    fail hold/func/slow_1p08V_125C: -0.036793 ns (at least 0), u_combiner/sum_data[99]$_DFF_P_/Q to bist_fail_in[3]$_DFF_P_/SCD; 1 of 6106 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.008477 ns (at least 0), u_correction/g_difference[1].difference_i[14]$_DFF_P_/Q to u_correction/u_gain_gate/flush_held$_DFF_P_/SCD; 2 of 6106 endpoints miss
    fail slew/func/slow_1p08V_125C: 76 pins over; worst u_correction/_28749_/A1 3.517 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 15 pins over; worst u_scen_ram0/rdata[55]$_DFF_P_/Q 378.1 fF (at most 300)
    fail nets: 47 nets break an antenna rule
    fail shorts: 1 shorts: VDD to u_correction/_02820_ on Metal2 at 1522.080 1693.440 um

``clocks`` passed at the top for the first time: no clock pin over 150 ps
at the typical corner, no clock driver over fanout 8, port register skew
within 0.5 ns. ``levels`` fails because the partition's own run is not PASS.
Of the 100 worst setup endpoints of ``clk`` at the slow corner (an sta run
on sign-off's extraction), 70 are in the correction unit's quarter sums, 22
in ``u_regs/answer_rdata`` and 4 in the combiner's pair sums; none is a
clock-gate enable, and no gate enable is over the slew limit. In the
partition, three gate enables are among its 100 worst, with +0.38 to
+0.53 ns of slack.

.. list-table:: Top before its ECO, before and after
   :header-rows: 1

   * - figure
     - ``signoff_newberg_mgi_9`` (``newberg_mgi_route_10``)
     - ``signoff_newberg_mgi_10`` (``newberg_mgi_route_11``)
   * - setup, slow
     - -1.553 ns, 181 endpoints, -49.4 ns in all (a gate enable)
     - -0.938 ns, 129 endpoints, -29.8 ns in all (quarter sums)
   * - hold, slow and fast
     - -0.141 and -0.139 ns
     - -0.037 and -0.008 ns
   * - global-route overflow
     - 1,098
     - 103
   * - routing, LVS
     - 8 shorts of one net against ``u_ch1``, 15 LVS faults
     - 1 short against VDD in the correction unit
   * - antenna nets
     - 110
     - 47
   * - slews, loads, clock fanout over the limit (slow)
     - 50, 8, 3
     - 76, 15, 0
   * - clock pins over 150 ps (typical)
     - 19
     - 0
   * - IR drop, power
     - VDD 0.790%, VSS 0.982%, 385.7 mW
     - VDD 0.815%, VSS 1.012%, 397.8 mW

Own checks on this layout (netlist written from the renamed database,
sign-off's SPEF of each corner) read flat setup -0.938 ns and hold
-0.058 ns at slow in ``func`` (from ``u_ch2``'s ``chout_sum_i[0]`` into
``u_combiner/capture[192]``), shift setup met with the same hold, and flat
clock skew 1.072 ns at slow (1.220 ns before), insertion 4.353 ns, and
0.398 ns at fast (0.634 ns before), which passes. The top
registers stand +0.256 to +0.879 ns after the partitions' pins plus their
insertion, and spread over 0.622 ns: the hook balanced them against the
partition's layout before its ECO on placement estimates, and routing moved
them apart as it did inside the partition. The strip count on the routed
layout (``make strip-crossings``) gives 612, 886, 781, 654, 770, 633 and
593 nets at x = 1,100, 1,500, 2,000, 2,230, 2,500, 3,000 and 3,350 um, the
correction unit's own nets 420 of them at 1,500 um.

At the fast corner flat timing met setup and read hold -0.019 ns (from
``u_ch2``'s ``chout_az_i[8]`` into ``u_combiner/capture[232]``; -0.163 ns
before). Memory BIST through the TAP passed on all 14 SRAMs after 5,386
cycles on the netlists of both levels, the partition's four scan chains
(833 and 834 flops) shifted clean, utilization read 53.4% at the start and
59.1% final in the partition and 57.2% and 66.4% at the top, and TopMetal2
spacing passed on the top's GDS (69 straps).

Not run or not finished
-----------------------

- The top's ECO of this layout and its DRC. The power check and the top's
  scan shift were still running when this record was written.
- A partition ECO with the leaf balance of ``runs/mgi_channel_eco_4.rst``
  and without clock-pin buffers; the partition of this round still has
  its ECO's 13 clock-pin buffers.
- ``make signoff`` from a clean checkout.
