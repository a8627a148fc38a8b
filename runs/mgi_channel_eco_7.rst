Partition ECO with the leaf balance, routed
===========================================

The partition's ECO now balances its clock leaves on sign-off's extraction
and puts no buffer on a register's clock pin (``runs/mgi_channel_eco_4.rst``).
This round is the first time that balance was routed. Both runs below
started from ``mgi_channel_route_10`` and read sign-off's extraction of it.

Incremental route
-----------------

``mgi_channel_eco_6`` ran the ECO as committed at ``3b94453``, with the
incremental route that the partition has always taken. The balance logged::

    ECO clock sinks before the leaf balance, slow: 3342 from 1.887 to 2.373 ns, mean 2.011, skew 0.486 ns
    ECO removed 11 delay buffers of the tree builder, 6 nets rejoined
    ECO inserted 154 delay cells ahead of early leaves
    ECO clock sinks after the leaf balance, slow: 3342 from 1.855 to 2.183 ns, mean 1.992, skew 0.328 ns
    ECO clock sinks after the leaf balance, fast: 3342 from 0.796 to 0.950 ns, mean 0.865, skew 0.154 ns

The repair then read setup +0.287 ns and hold +0.271 ns on its estimate.
The detailed route ended its 20 passes with 17 shorts, all of one net
against the Metal5 straps::

    violation type: Short
        srcs: net:VSS net:delaynet_32_clk
        bbox = (480.1600, 318.6200) - (480.3600, 321.6200) on Layer Metal5

``delaynet_32_clk`` had driven ``u_input_gate/delaybuf_29_clk`` at
(592, 365) um, one of the delay buffers that the balance took out, and was
rejoined to that buffer's loads, 100 to 200 um further south-west. The
rejoin reconnects one load of the net after the incremental route is
reopened, so that the route takes the net as changed. No pin changed its
gcell, however, so the incremental route kept the net's old guide, which
ends at the removed buffer, and the detailed router ran the rest off its
guide along Metal5, across the straps. The antenna round's route left 34
shorts of the same net, and the run was stopped in its marker rounds.

The partition is now routed again in full after its ECO, as its ECO of
``mgi_channel_route_10`` was when GRT-0703 stopped the repair
(``mgi_channel_eco_5``), which ended clean (commit ``acd258f``).

Full route
----------

``mgi_channel_eco_7`` ran at ``acd258f`` with 4 threads, 78 minutes to the
abstract. The balance and repair were those of ``mgi_channel_eco_6``. The
full route had no global overflow, and its detailed route ended clean. The
antenna rounds inserted diodes on 6 nets and then found none::

    Total          1171590        294928           25.17%             0 /  0 /  0
    ECO detailed routing left 0 markers and 0 antenna nets
    ECO after slow: worst setup slack -0.230 ns, worst hold slack 0.136 ns
    ECO after: 5 setup and 0 hold violators, 35 slew and 0 capacitance violations

The last two lines are the ECO's own extraction, which has read the
partition up to 0.5 ns worse than sign-off before. Sign-off of this layout
(``signoff_mgi_channel_9``, commit ``5382abb``, a whole run) read setup
+0.015 ns and hold +0.011 ns, and failed only on its pending rows for
slack and structure, which no longer fail. The rows are gone and
``runs/signoff.csv`` holds the run's figures (``scripts/record_figures.py``).
A second run on the same layout, to show the verdict that follows, was
stopped after 21 minutes, because its DRC and the top's ran out of memory
together, and it was not repeated.

.. list-table:: Partition before and after
   :header-rows: 1

   * - figure
     - ``signoff_mgi_channel_8`` (``mgi_channel_eco_5``)
     - ``signoff_mgi_channel_9`` (``mgi_channel_eco_7``)
   * - setup, hold
     - -0.032 ns, +0.014 ns
     - +0.015 ns, +0.011 ns
   * - slews, loads over the limit (slow)
     - 1 slew (``A_WEN`` 0.661 ns)
     - 1 load (``u_fade_ram`` ``A_DOUT[29]`` 64.08 fF against 64)
   * - clock pins over 150 ps (typical)
     - 8, worst 193.4 ps
     - 26, worst 211.2 ps
   * - port register skew
     - passes
     - passes (0.331 ns)
   * - skew inside the partition, slow and fast (flat check)
     - 0.566 and 0.281 ns (nominal capacitance)
     - 0.452 and 0.224 ns at the kit's RC corners (0.437 and 0.243 ns
       at nominal)
   * - mean insertion from the pin (flat check, slow)
     - 1.595 ns (nominal)
     - 1.627 ns (1.584 ns at nominal)
   * - structure
     - one unconnected delay cell
     - passes
   * - IR drop, power
     - 0.084%, 85.7 mW
     - 0.079%, 85.7 mW
   * - DRC, LVS, antennas, bench, coverage, mutants, gatesim
     - pass
     - pass (mutants 26 of 30 and 19 of 20, coverage 100% and 100%)

Routing moved the leaves apart again, from 0.328 ns on the estimate to
0.452 ns at slow, so the plan's 0.3 ns is still missed at the slow corner
(C1). The 26 slow clock pins sit behind leaf buffers whose nets the full
route made longer; the ECO no longer buffers clock pins, so they stay open
under ``clocks``. The one load over its limit is an SRAM data output 0.08 fF
over, which the ECO's repair, working on placement estimates, did not see.

Not checked: the partition's skew on the ECO's own estimate after the
full route, and whether the rejoin would work inside an incremental route
if the rejoined net's wire were removed as well.
