Top ECO with the clock balance on the extraction
================================================

The top's ECO of ``newberg_mgi_route_11`` ran twice this round. Both runs
started from the routed database with its 192 clashing clock nets renamed
(``6_final_renamed.odb``, see ``runs/newberg_mgi_route_11.rst``) and read
sign-off's extraction of that database (``signoff_newberg_mgi_10``). The
partition views were those of ``mgi_channel_route_10`` before its ECO, the
views that the route was built on.

First run, without a clock balance
----------------------------------

``newberg_mgi_eco_13`` ran the ECO as committed at ``3b94453``. On sign-off's
extraction its repair took setup from -1.039 to -0.194 ns and hold from
-0.037 to +0.106 ns (ECO estimate), with 196 cells sized up, 65 buffers
and 53 hold cells put in, and took the slews from 76 to 6 and the loads from
15 to 4. The full route that follows every top ECO overflowed 151 gcell
edges; antenna repair on its global route took 101 nets to none with 22
diodes. The detailed route came down to two markers in 16 passes and was
stopped there, because the clock balance below was ready::

    [INFO DRT-0199]   Number of violations = 27665.
    [INFO DRT-0199]   Number of violations = 11093.
    [INFO DRT-0199]   Number of violations = 822.
    ...
    violation type: Short
        srcs: net:u_correction/_02820_ net:VDD
        bbox = (1522.4350, 1693.2950) - (1522.6350, 1693.5850) on Layer Metal2

This is the short of ``newberg_mgi_route_11`` again, at the same place. Pin
``B1`` of ``u_correction/_25823_`` lies 2 um beside the via stack that joins
a TopMetal1 VDD strap (x = 1,520.2 to 1,524.2 um) to the Metal1 rail at
y = 1,693.44 um, and two complete routes left the net shorted to it. The
ECO's marker rounds now move a cell whose pin lies within 3 um of a short
to a supply 6 um along its row, away from the short, before its nets are
routed again, and the top takes one such round (commit ``9d28f21``).

Clock balance
-------------

On sign-off's extraction the top's clk sinks spread from 3.731 to 4.353 ns
at the slow corner, and the flat check put the partitions' registers 0.24
to 0.85 ns before them. Two causes showed in the logs:

- The tree hook had balanced the top's leaves on placement estimates, and
  routing moved them apart, as inside the partition.
- The hook timed the partition's insertion with the partition's own SDC,
  whose clock port has the 4x driving cell of every input. That read
  1.94 ns at the slow corner, against 1.60 ns from the partition's pin to
  its registers in flat timing, so the hook placed the partitions' clock
  pins 0.34 ns too early. The partition's port is now driven by the 16x
  buffer that drives it at the top (1.69 ns).

The ECO now balances the top's clk leaves on the extraction in the way that
the partition's ECO does (``flow/newberg_mgi/eco_loads.tcl``): a delay
buffer comes out above leaves that are late on average, delay cells go in
ahead of early leaf buffers, and each partition's clock pin gets the delay
cells that bring it nearest to the top's mean less the partition's
insertion. A first test on this layout removed every buffer of the level,
because ``remove_buffers`` was given the unescaped name of a bracketed
instance, matched nothing and then took every buffer. Buffers are now removed
only as objects found by their database name (``remove_buffer`` in
``flow/common/clock_leaves.tcl``).

Second run
----------

``newberg_mgi_eco_14`` ran at commit ``5382abb`` with 8 threads and took 62
minutes::

    ECO top clk sinks before the balance, slow: 2522 from 3.731 to 4.353 ns, mean 3.931, skew 0.622 ns
    ECO removed 19 delay buffers above late top leaves, 17 nets rejoined
    ECO inserted 119 delay cells ahead of early top leaves
    ECO top clk sinks after the leaf balance, slow: 2522 from 3.634 to 4.101 ns, mean 3.928, skew 0.468 ns
    ECO partition clock pins target slow 2.237 fast 0.884 ns (insertion slow 1.694 fast 0.833)
    ECO u_ch0 clk: -0.335 ns from its target before, +0.080 ns after 2 delay cells
    ECO u_ch3 clk: -0.395 ns from its target before, +0.166 ns after 1 delay cells
    ECO after the chain removal slow: worst setup slack 0.305 ns, worst hold slack 0.162 ns
    Total          1011940        381132           37.66%             3 /  1 / 112
    ECO detailed routing left 0 markers and 56 antenna nets
    ECO after slow: worst setup slack -0.110 ns, worst hold slack 0.096 ns

The full route overflowed 112 gcell edges, and the detailed route ended
clean after 20 passes without a marker round. Antenna repair on the global
route took 84 nets to none, but 56 nets broke the rule on the detailed
wires, and the top takes no antenna round after its detailed route.

Sign-off and own checks
-----------------------

The GDS was merged again with the partition's GDS of ``mgi_channel_eco_7``,
whose views sign-off reads. Sign-off of the ECO variant
(``signoff_newberg_mgi_11``, a whole run at ``5382abb``) read::

    fail setup/func/slow_1p08V_125C: -0.64162 ns (at least 0), u_correction/g_difference[0].real_low[22]$_DFF_P_/Q to u_correction/g_difference[0].real_rounded[20]$_DFF_P_/D; 30 of 6108 endpoints miss, by 3.02 ns in all
    fail slew/func/slow_1p08V_125C: 29 pins over; worst u_scen_ram0/u_macro/A_DIN[22] 0.7783 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 9 pins over; worst u_axi/request_wdata[31]$_DFFE_PP_/Q 320.5 fF (at most 300)
    fail nets: 56 nets break an antenna rule

Hold is met at both corners, and ``clocks``, ``routing``, ``structure``,
``equiv``, ``crossings``, ``gatesim``, ``bench`` and ``coverage`` pass.
Bench (16 of 16), coverage (99.57% of lines, 99.17% of branches) and mutants
(27 of 30 and 16 of 20) pass on the RTL. The run ended SIGNOFF FAIL with 24
passed, and three of its failures come from how the runs of this round
overlapped, not from the layout:

- A second sign-off run of the partition on the same layout had emptied the
  partition's run folder and was then stopped to free memory. ``lvs``
  (``inside/mgi_channel: nothing shows that this macro is clean``) and
  ``levels`` failed on that, and ``ir`` and ``power`` counted each
  partition as 0.09 mW, which left the top at 55.6 mW and 0.18% of drop.
- One of the six DRC decks was killed for memory (``klayout exited with
  -9``), so the top's DRC is not judged.
- ``record`` failed on figures of the layout before, now replaced in
  ``runs/signoff.csv`` (``scripts/record_figures.py``).

The partition's report of ``signoff_mgi_channel_9`` was put back in its run
folder, and ``ir`` and ``power`` ran again alone (``signoff_newberg_mgi_11ir``):
each partition counts with the 85.7 mW of its own run, 398.4 mW in all, and
the drop is 0.82% on VDD and 1.012% on VSS against 1.1%. ``drc``, ``lvs``
and ``levels`` then ran again alone (``signoff_newberg_mgi_11drc``): DRC
passed (3 of 3 items, 54 minutes with 4 threads) and LVS passed (11 of 11),
and ``levels`` stays open because the partition's own run is not PASS.

The ECO had read its worst path at -0.110 ns on its own extraction. The
same layout timed in the flat check at nominal capacitance read the path
-0.301 ns worst (a BIST address into the partition) and the correction
unit's path better still, and at the kit's RC corners, with the SPEF's
capacitance 1.12 times at slow as sign-off takes it, exactly sign-off's
-0.642 ns. The kit's via resistances, a tenth of which the platform sets,
changed nothing (-0.110 ns with them). The ECO repaired this path on
sign-off's extraction of the layout before it, which is scaled, but every
new or moved net on placement estimates at nominal capacitance, and the
full route then replaced every wire. The flow now scales capacitance at each
corner in its estimates, in the ECO's own extraction and in both levels'
timing views, and the flat checks read the final SPEF at the corners' scale
(commits ``174462f`` and ``10be37c``). No layout has been built with the
scaling yet.

Own checks on the final netlists and SPEF of both levels, at the kit's RC
corners where timing is read:

.. list-table::
   :header-rows: 1

   * - check
     - before the ECO (``newberg_mgi_route_11``)
     - after (``newberg_mgi_eco_14``, ``mgi_channel_eco_7``)
   * - flat setup, func, slow
     - -0.938 ns
     - -0.642 ns (correction unit)
   * - flat hold, func, slow and fast
     - -0.058 and -0.019 ns
     - +0.096 and +0.032 ns
   * - flat core-clock skew, slow and fast
     - 1.072 and 0.398 ns
     - 0.664 and 0.346 ns (pass)
   * - insertion, slow
     - 4.353 ns
     - 4.421 ns
   * - skew inside the partition, slow
     - 0.566 ns
     - 0.452 ns
   * - partition clock pins apart, slow
     - 0.199 ns
     - 0.212 ns
   * - top registers from the partitions' pins plus insertion, slow
     - +0.240 to +0.852 ns
     - -0.122 to +0.331 ns
   * - idle and virus power
     - not run
     - 10.4% (33.7 of 324.0 mW) and 108.6% (351.7 mW), pass
   * - BIST, scan, reset states, idle gates
     - BIST and scan pass
     - all pass (BIST done after 5,386 cycles; chains of 3,961, 3,965
       and 92 at the top, 833 and 834 in the partition)
   * - utilization, TopMetal2 spacing
     - 57.2% and 66.4%, pass
     - 57.2% and 67.0%, pass

Still open after this round: the correction unit's final sum at slow, the
56 antenna nets, the slews at scenario bank 0's ``A_DIN`` pins, the
partition pins 0.21 ns apart against 0.1 ns, and the partition's own skew.
