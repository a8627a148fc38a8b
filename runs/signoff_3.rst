Third sign-off round
====================

The partition was signed off on its ECO variant (``signoff_mgi_channel_5``,
see ``mgi_channel_route_6.rst``) and the top on run ``newberg_mgi_route_4``,
which reads that variant's views. The top's run ``signoff_newberg_mgi_3``
left out bench, coverage and mutants, whose RTL inputs did not change since
``signoff_newberg_mgi_2``, where they passed, and DRC, which ran alone in
``build/signoff/newberg_mgi.drc`` so that the kit's deck had the memory to
itself. Everything else ran at six threads in about seven minutes::

    SIGNOFF FAIL newberg_mgi (not signed off): 17 passed; failed: routing, lvs, goals, record;
    open: antenna, ir, slack, clocks, electrical, levels; not run: bench, coverage, mutants, drc

Routing and LVS failed only because their pending rows had nothing left to
cover: the top has no router marker, no open and no LVS fault, against 926
markers and 464 LVS faults in ``signoff_newberg_mgi_2``. Both rows were
removed. The DRC run (``--only drc``, 57 minutes) ran the kit's 862 rules
with no marker and failed in the same way on its pending row, which was
removed too. The partition and the kit's SRAMs stand in it as black boxes,
the partition being clean in its own run, and density was not checked. Goals had no bench figures to read in this run, and record failed
on the earlier run's figures, which ``runs/signoff.csv`` now replaces.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_newberg_mgi_2``
     - ``signoff_newberg_mgi_3``
   * - router markers, LVS faults
     - 926, 464 and 35 shorts
     - 0, 0
   * - DRC
     - deck killed for memory
     - no marker
   * - antenna nets
     - 393
     - 302
   * - setup, slow corner
     - -2.573 ns (281 endpoints)
     - -3.289 ns (182 endpoints)
   * - hold, every corner
     - -0.252 ns
     - +0.007 ns
   * - clock pins over 150 ps, typical corner
     - 15 (423.8 ps)
     - 16 (419.3 ps)
   * - static drop VDD / VSS
     - 1.04% / not analysed
     - 1.097% / 1.180%
   * - virus power
     - 377.7 mW
     - 384.0 mW

The own checks ran on the same layouts. The flat ones read both levels'
final netlists and SPEF:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-clock-arrival`` (slow)
     - fails: insertion 4.327 ns, skew 1.375 ns (was 1.759 ns); partition
       pins 1.671 to 1.851 ns; each partition 1.28 to 2.09 ns deep; top
       registers 3.52 to 4.33 ns
   * - ``make check-flat-timing`` (func and shift, slow and fast)
     - fails: func setup -2.841 ns in the correction unit (shift setup met,
       +5.154 ns); hold -0.188 ns (slow) and -0.096 ns (fast) in both modes
       from the partition's ``cfg_rdata`` into ``u_cfg/rdata_q``, a path
       that the top's own run, on the partition's views, reads as met
       (its worst hold at slow is +0.026 ns)
   * - ``make check-clock-arrival`` (fast)
     - fails: insertion 2.107 ns, skew 0.717 ns
   * - ``make check-power``
     - passes: idle 11.3% of the sustained workload (35.1 of 309.6 mW),
       virus 108.9% (337.2 mW), typical corner, final netlists with SPEF
   * - ``make check-netlist-bist``
     - passes on all 14 SRAMs, done 5,386 cycles after the start
   * - ``make check-utilization``
     - passes: partition 53.3% at the start and 58.6% final, top 54.5% and
       65.4%
   * - ``make check-topmetal2``
     - passes
   * - ``make check-scan-mgi_channel`` and ``check-scan-newberg_mgi``
     - pass: four partition chains of 826 and 827 flops; top chains of
       3,894, 3,898, 3,894, 3,898 and 92 flops

The partition's internal skew grew from 0.57 to 0.81 ns in this rebuild,
which changed its tree's buffer distance, its pins and its repair limits
together; which of them caused it was not isolated. The flat skew cannot
meet 0.7 ns until the partition's own tree is balanced, whatever the top
does.
