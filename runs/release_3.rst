Clean-checkout make signoff, release run 3
==========================================

The third clean-checkout ``make signoff`` ran in a fresh clone with an empty
build folder and an empty HOME, as ``make signoff NUM_CORES=10
SIGNOFF_JOBS=2`` on the 15-core machine. It is the first layout of both
levels with the repairs of design review F1 to F5: the fading port's copy of
entries 0 to 3, the output register cleared by the core reset, the
``CONTROL`` write refused during BIST, the VDD stubs through the outer
TopMetal2 strap at the supply taps, and 0.15 ns of reserved skew between
``clk`` and ``axi_clk``.

It started at 20:29 UTC on 2026-12-28 at commit ``7df4fdd``. The checkout
was moved forward twice while the partition was still in its flow, to
``30e0236`` at 21:02 and to ``9a3c59d`` at 22:11. Both steps changed only
the bench, the reference model, the vector cases and documents, none of
which is an input of a flow stage, so every database is what a clean
checkout of ``9a3c59d`` builds, and the partition's sign-off read the bench
of ``9a3c59d``. The run was stopped during the top's base detailed route,
so the top has no sign-off from it.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - stage
     - level
     - from (UTC)
     - to
     - note
   * - synthesis to final
     - partition
     - 20:29
     - 21:57
     - global route 3.02 m, setup -2.00 ns before its repair and +0.05 ns
       after; detailed route 42 minutes, 18,252 markers to none
   * - ECO
     - partition
     - 21:57
     - 23:22
     - full detailed route of the ECO 18,450 markers to none; includes the
       views of the three corners
   * - sign-off
     - partition
     - 23:22
     - 00:31
     - ``signoff_mgi_channel_17``
   * - synthesis to global route
     - top
     - 23:25
     - 00:03
     - see below
   * - base detailed route
     - top
     - 00:03
     - 00:37
     - 48,756 markers after the first pass (37,611 in release run 2); the
       run was stopped here, since its ECO could not end within the session

Partition
---------

The partition's ECO read, on its own extraction::

    ECO before slow: worst setup slack -0.071 ns, worst hold slack 0.027 ns
    ECO before fast: worst setup slack 1.629 ns, worst hold slack -0.075 ns
    ECO changed 723 cells and removed the wires of 205 of 1220 touched nets
    ECO detailed routing left 0 markers and 0 antenna nets
    ECO hold, after slow: worst setup slack 0.141 ns, worst hold slack 0.205 ns
    ECO hold, after fast: worst setup slack 1.634 ns, worst hold slack 0.060 ns

Sign-off (``signoff_mgi_channel_17``, 10 threads beside the top's flow)
passed 29 checks and failed only ``record``::

    FAIL  record       15 of 18 items passed, 0 s
            fail cell_area_um2: 8.0126e+05, recorded as 7.8488e+05 (within 1.57e+04)
            fail setup_slack_ns: 0.080889, recorded as 0.24154 (within 0.143)
            fail timed_endpoints: 14736, recorded as 14196 (within 284)
    SIGNOFF FAIL mgi_channel (not signed off): 29 passed; failed: record;
    not applicable: frozen, rebuilt, levels, faults

The recorded figures were those of ``mgi_channel_eco_13`` on the earlier
RTL. The fading port's copy of entries 0 to 3 adds the flops and endpoints,
and the new layout's worst setup path is another, so the rows were renewed
on the same database (``signoff run --only size,placement,slack,constrained
--record``). A whole sign-off run on the same database then read::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mgi_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

(``signoff_mgi_channel_18``, 8 threads, after the run was stopped). It is
not part of the make signoff run.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_mgi_channel_16`` (earlier RTL, worktree)
     - ``signoff_mgi_channel_17``
   * - setup at slow, hold at fast
     - +0.242 ns, +0.027 ns
     - +0.081 ns, +0.060 ns
   * - synthesized cells, cell area
     - 53,762, 784,879 um2
     - 54,574, 801,260 um2
   * - clock skew, insertion at slow
     - 0.549 ns, 1.97 ns
     - 0.456 ns, 2.12 ns
   * - worst clock pin slew at typical
     - 64.7 ps
     - 73.4 ps
   * - IR drop, power
     - 0.091%, 86.3 mW
     - 0.098% (1.175 mV), 87.8 mW
   * - wire
     - 2.18 m
     - 2.20 m
   * - mutants (all, control)
     - not compared
     - 90%, 95%

Top
---

The floorplan's grid hook opened the outer strap at all five taps::

    Opened the outer strap at the taps: north 743.68, north 2231.04,
    north 3718.40, south 1115.52, south 3346.56 um

The top's global route is back to the state of release run 2 rather than
that of ``newberg_mgi_route_14``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``newberg_mgi_route_14``
     - this run (``newberg_mgi_route_15``)
   * - global route overflow
     - none
     - 553 gcell edges (219 on Metal3, 329 on Metal5)
   * - global route wire
     - 3.10 m
     - 3.83 m
   * - setup on the estimate, before and after the repair
     - -0.41 and +0.08 ns
     - -1.30 and -0.17 ns, then -2.11 ns after the changed nets were
       routed again
   * - hold on the estimate after the repair
     - +0.06 ns
     - -0.39 ns (``u_combiner`` gate flush flop, scan input), -0.48 ns on
       the core reset synchronizer's input before it

The worst setup endpoints before the repair are the correction unit's
quarter sums and rounded products (``u_correction/g_difference[0]``), as in
C8. The host interface, sequencer and configuration master have their 10%,
50% and 90% points at x = 2,221, 3,250 and 3,440 um in the placement, so
they do not sit at the east end under bank 1 as in route_13 (3,869 to
4,444 um, measured on the host interface alone), and the strip carries
their nets again. Global placement is timing-driven (worst slack -0.39 ns in its timing
iterations). To test whether the reserved ``clk``/``axi_clk`` uncertainty of
F5 moved these units, the top was placed again on the same synthesis and
partition views with the four ``set_clock_uncertainty -from`` lines left out
of the func constraints (worktree, 4 threads, not committed). Points at 10%,
50% and 90% of each unit's cells after detailed placement, in um:

========  ==========================  ==========================
unit      with the reservation        without it
========  ==========================  ==========================
u_axi     2,415  3,174  4,447         3,609  4,236  4,444
u_regs    3,139  3,222  3,379         3,215  3,293  3,440
u_cfg     1,070  2,340  3,399         1,091  2,347  3,405
u_seq     3,198  3,344  3,436         3,269  3,369  3,456
========  ==========================  ==========================

The reservation pulls the AXI slave, which owns most of the paths between
the two clocks, from its pins under bank 1 towards the registers and the
sequencer. The other units barely move. A placement that does not weigh the
reservation (for example the flow's placement constraints without it, with
the repairs after placement reading it again) is the next step, and has not
been tried.
The output register's reset (F2) adds 96 reset terms and the fading port's
copy (F1) about 130 flops per partition, neither near the strip.

What was not run
----------------

- The top's base detailed route, ECO and sign-off, and so every own check,
  the clock pin skew report (``make clock-pin-skew``) and the IR drop at
  the new supply taps.
- ``signoff run --release``, the views and the release itself.
