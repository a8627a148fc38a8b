Release run 8
=============

Release run 8 laid out both levels of the current design, with the repairs
of design review F7 and F8 in the RTL and the partition's routed leaf
balance of F9, and signed both off. It ran in a fresh clone of ``a4cb190``
with an empty build folder and an empty HOME on the 15-core machine, which
had been replaced since release run 7, so no stage was kept from an earlier
run. It signed off the partition and ended in the top's ECO, so no top
layout of it exists and no own check ran on its layouts. The partition's first sign-off failed on one antenna net; the stage
that repairs it (``c920908``) was added while the run went on, and the runs
after it took the partition from that stage.

.. list-table::
   :header-rows: 1

   * - from (UTC)
     - commit
     - command
     - what it did
   * - 12-31 06:23
     - ``a4cb190``
     - ``make route-mgi_channel NUM_CORES=14``
     - the partition's base (``mgi_channel_route_18``) to its detailed
       route, alone on the machine, by 06:53
   * - 12-31 06:25
     - ``a4cb190``
     - ``make check-idle-gates NUM_CORES=4`` in a second clone
     - failed at 07:25: "build ran past 3600 s"
   * - 12-31 06:53
     - ``a4cb190``
     - ``make signoff SIGNOFF_JOBS=3 NUM_CORES=7``
     - the partition's ECO (``mgi_channel_eco_20``) beside the top's base
       (``newberg_mgi_route_21``); the partition's finished views and
       sign-off (``signoff_mgi_channel_23``, 07:53 to 08:30); the top's ECO
       from 07:55
   * - 12-31 07:28
     - ``1f1e2d9``
     - ``make check-idle-gates NUM_CORES=4`` in the second clone
     - passed at 08:48
   * - 12-31 07:55
     - ``a4cb190``
     - ``signoff run signoff/mgi_channel.toml -j 2 --only
       size,placement,routing,power,slack,exceptions --record``
     - renewed the partition's rows of ``runs/signoff.csv`` in the clone by
       08:13, before the whole run's record check read them
   * - 12-31 08:40
     - ``c920908``
     - the top's ECO stopped by hand in its full route (it read views of a
       partition that was to change); ``git pull``; ``make
       eco-antennas-mgi_channel NUM_CORES=14``
     - the partition's antenna stage (``mgi_channel_eco_21``), to 08:48
   * - 12-31 08:48
     - ``c920908``
     - ``make signoff SIGNOFF_JOBS=3 NUM_CORES=8``
     - the partition's finished views again, its sign-off
       (``signoff_mgi_channel_24``) beside the top's ECO
       (``newberg_mgi_eco_26``)
   * - 12-31 09:31
     - ``c920908``
     - ``signoff run signoff/mgi_channel.toml -j 3 --only
       size,placement,routing,power,slack,exceptions --record`` with its
       own ``--out``
     - the partition's rows of ``runs/signoff.csv`` from
       ``mgi_channel_eco_21``
   * - 12-31
     -
     -
     - every run was cut off during the top ECO's first routed round,
       and the machine was replaced before the next run,
       so nothing of the build folder remains

Partition
---------

``mgi_channel_route_18`` ran alone with 14 threads. The clock tree
balanced 3,475 sinks on 668 leaves, first at arrivals of 1.662 to 2.148 ns;
after 240 delay cells and 141 weaker leaves they lay between 1.727 and
2.148 ns, mean 1.952 ns. The global route took 2,930,133 um with no
overflow (setup -0.23 ns, hold +0.10 ns after its repair), and the detailed
route ended with no marker in 13 minutes.

The ECO ``mgi_channel_eco_20`` began at setup +0.260 ns at slow and hold
-0.040 ns at fast on sign-off's extraction. Its clock sinks spread 0.443 ns
at slow, 0.522 ns after the removals of late delay cells and 0.505 ns after
its leaf balance; 423 cells changed, and the full route ended with no
marker at +0.159 ns and +0.016 ns. The routed repair then balanced the
leaves on the ECO's own extraction: 0.461 ns of skew at slow (0.257 ns at
fast) before it, the window 1.853 +/- 0.150 ns, 14 faster cells ahead of
late leaves, 0.398 ns (0.267 ns at fast) after it. It ended at setup
+0.257 ns at slow and hold +0.059 ns at fast, with no marker and one
antenna net that its diode round had left.

``signoff_mgi_channel_23`` failed on that net alone: ``net17791``, the test
enable of seven clock gates, read 536.9 against 200 on Metal3 at
``u_image/u_param_gate``'s ``sg13g2_slgcp_1``, with a diode already on
another part of the net. The stage of ``c920908`` took that pin off the net
with an ``sg13g2_buf_8`` beside it, routed the two nets again with no
marker and no antenna net, and left the slack as it was
(``mgi_channel_eco_21``).

``signoff_mgi_channel_24`` on ``mgi_channel_eco_21`` gave SIGNOFF PASS
mgi_channel with 30 checks passed (frozen, rebuilt, levels and faults not
applicable): setup +0.253 ns at slow, hold +0.061 ns at fast, IR drop VDD
0.101% (1.21 mV) and VSS 0.092% (1.1 mV), power 84.92 mW, wire
2,113,021 um, cell area 795,219 um2, 54,624 cells after synthesis, clock
skew 0.381 ns and port-register skew 0.259 ns at slow (none of 572 over
0.5 ns), worst clock slew 58.5 ps at typical, mutants 90% and 95%, DRC, LVS
and antenna clean. The least load margin is ``u_delay_ram``'s
``B_DOUT[5]``, 63.35 fF against 64 fF at slow. Its record check read the
figures that the record run of 07:55 had written from
``mgi_channel_eco_20``; the committed ``runs/signoff.csv`` holds those of
``mgi_channel_eco_21``, from a record run of the same six checks at 09:31.

Top
---

The top's base ``newberg_mgi_route_21`` on ``mgi_channel_route_18``'s views
took 3,246,573 um of global route with one overflow edge, at setup
-1.51 ns and hold -0.11 ns after its repair on the flow's constraints,
which leave ``test_mode`` free; its worst paths run from ``rst_n`` through
the test-mode bypass of ``u_core_reset_sync``. A timing session on its
database with the func constraints' case analysis read setup -0.70 ns in
``u_correction`` and hold +0.04 ns. The detailed route ended with 13
markers, which the ECO's full route takes up.

The first top ECO (``newberg_mgi_eco_25``) read the views of
``mgi_channel_eco_20`` and was stopped by hand in its full route at 08:40,
since the partition was to change in its antenna stage.

``newberg_mgi_eco_26`` on ``mgi_channel_eco_21``'s views began at setup
-1.411 ns at slow on sign-off's extraction and the flow's constraints, and
hold -0.122 ns at fast. The top's register clock sinks spread 0.939 ns at
slow; removing 32 delay buffers took that to 0.862 ns and the leaf balance
to 0.602 ns (3.863 to 4.465 ns; 0.260 ns at fast), against partition-pin
targets of 2.387 ns at slow and 1.021 ns at fast. It buffered 15 SRAM
outputs over 48 fF and 177 SRAM inputs, and changed 1,015 cells. The full
route and the antenna rounds ended with no marker and one antenna net, at
setup -1.061 ns at slow and hold -0.033 ns at slow and -0.014 ns at fast on
the flow's constraints. The run was cut off during the first routed repair
round.

Result
------

The partition of the current RTL passed sign-off on ``mgi_channel_eco_21``
(``signoff_mgi_channel_24``), but no top was laid out on it, so
``make check-clock-arrival``, the own checks, the hand-off views and the
IR maps did not run on a layout of the current design. The top's ECO left
one antenna net after its rounds, and the SRAM output stage then failed on
any antenna net once it had routed a buffer; the antenna stage therefore
runs on the top as well after the output stage (``f2a166b``). The
partition's database was lost with the machine; its rows in
``runs/runs.csv`` and ``runs/signoff.csv`` are the figures of this run.
