Release run 9
=============

Release run 9 laid out both levels of the current design once more, with
the repairs of design review F7 and F8 in the RTL, the partition's routed
leaf balance of F9 and the antenna stage of F10 at both levels. It ran in a
fresh clone of ``f2a166b`` with an empty build folder and an empty HOME on
the 15-core machine, which had been replaced since release run 8, so no
stage was kept from an earlier run.
It signed off the partition and was stopped in the top's ECO, at its first
routed repair round, when the time left no longer allowed the top's
remaining stages and its sign-off; so no top layout of it exists, and the
delivered layout stays the one of release runs 5 and 6.

.. list-table::
   :header-rows: 1

   * - from (UTC)
     - commit
     - command
     - what it did
   * - 01-01 06:25
     - ``c920908``
     - ``make route-mgi_channel NUM_CORES=14``
     - the partition's base (``mgi_channel_route_19``) to its detailed
       route, by 07:27; the clone took ``f2a166b`` at 06:40, which changes
       no input of these stages
   * - 01-01 06:28
     - ``c920908``
     - ``make check-idle-gates NUM_CORES=2`` in a second clone
     - passed at 08:04 (``idle_gates_release_9``)
   * - 01-01 07:27
     - ``f2a166b``
     - ``make signoff SIGNOFF_JOBS=3 NUM_CORES=7``
     - the partition's ECO (``mgi_channel_eco_22``, 07:35 to 09:06) beside
       the top's base (``newberg_mgi_route_22``); the partition's antenna
       stage and finished views; its sign-off (``signoff_mgi_channel_25``,
       09:10 to 10:30) beside the top's ECO (``newberg_mgi_eco_27``) from
       09:12
   * - 01-01 08:12
     - ``c920908``
     - ``make test-idle-gates-fault NUM_CORES=2`` in the second clone
     - the idle-gate check failed on its bad case as it must, by 09:51
       (``idle_gates_fault_release_9``)
   * - 01-01 09:10
     - ``f2a166b``
     - ``signoff run signoff/mgi_channel.toml -j 3 --only
       size,placement,routing,power,slack,exceptions --record`` with its
       own ``--out``, once the partition's antenna stage had ended
     - renewed the partition's rows of ``runs/signoff.csv`` in the clone by
       09:30, before the whole run's record check read them
   * - 01-01 11:03
     - ``f2a166b``
     - in a third clone with the partition's finished database, netlist
       and SPEF and its floorplan copied: ``make
       check-clock-arrival-partition``, ``make check-utilization-mgi_channel
       check-scan-mgi_channel test-scan-fault``
     - partition checks on ``mgi_channel_eco_22``, all passed
       (``clock_arrival_partition_release_9``,
       ``partition_checks_release_9``)
   * - 01-01 11:41
     - ``f2a166b``
     - in the third clone with the top ECO's database and extraction after
       its full route copied in as the top's finished files: ``make
       check-clock-arrival``, ``make check-flat-timing-func-slow
       check-flat-timing-func-fast``
     - a look at the flat clock tree and timing before the routed repair
       rounds (``clock_arrival_flat_release_9``)
   * - 01-01 12:18
     -
     -
     - ``make signoff`` stopped by hand in the top ECO's first routed
       repair round

Partition
---------

``mgi_channel_route_19`` ran alone with 14 threads. The clock tree
balanced 3,475 sinks on 666 leaves, first at arrivals of 1.662 to 2.148 ns;
after 254 delay cells and 110 weaker leaves they lay between 1.727 and
2.148 ns, mean 1.953 ns. The global route took 2,932,250 um with no
overflow (setup -0.10 ns, hold +0.10 ns after its repair), and the detailed
route ended with no marker and no antenna net after 38 minutes. The same
commit and thread count gave 668 leaves and 240 delay cells in release
run 8, so the flow does not repeat exactly across machines.

The ECO ``mgi_channel_eco_22`` began at hold +0.002 ns at fast on
sign-off's extraction. Its clock sinks spread 0.496 ns at slow after the
gate buffers, 0.460 ns after the removals of late delay cells and 0.443 ns
after its leaf balance (0.254 ns at fast); it buffered 248 SRAM inputs and
changed 438 cells, and the full route ended with no marker and no antenna
net at setup -0.094 ns at slow and hold +0.018 ns at fast on its own
extraction. The routed repair began at -0.030 ns and -0.024 ns, balanced
the leaves with 6 faster cells ahead of late leaves to 1.772 to 2.141 ns
(0.369 ns at slow, 0.197 ns at fast), put 2 diodes on the 2 antenna nets
its route left, and ended at setup +0.226 ns at slow and hold +0.057 ns at
fast with no marker and no antenna net. The antenna stage found no net over
a rule and left the finished files as they were.

``signoff_mgi_channel_25`` on ``mgi_channel_eco_22`` gave SIGNOFF PASS
mgi_channel with 30 checks passed (frozen, rebuilt, levels and faults not
applicable): setup +0.172 ns at slow, hold +0.063 ns at fast, IR drop VDD
0.098% (1.18 mV) and VSS 0.091% (1.1 mV), power 85.24 mW, wire
2,115,292 um, cell area 795,798 um2, 54,624 cells after synthesis, clock
skew 0.297 ns and port-register skew 0.175 ns at slow (none of 572 over
0.5 ns), worst clock slew 67.0 ps at typical, mutants 90% and 95%, DRC,
LVS and antenna clean. The least load margin is ``u_delay_ram``'s
``B_DOUT[30]``, 61.52 fF against 64 fF at slow. Its DRC took 80 minutes.

Top
---

The top's base ``newberg_mgi_route_22`` on ``mgi_channel_route_19``'s views
ran with 7 threads beside the partition's ECO. Its global route took
3,267,662 um with no overflow, at setup -0.97 ns and hold +0.04 ns after its
repair on the flow's constraints, which leave ``test_mode`` free; the
detailed route ended with 145 markers, which the ECO's full route takes up.

``newberg_mgi_eco_27`` on ``mgi_channel_eco_22``'s views began at setup
-1.112 ns at slow and hold -0.003 ns at fast on sign-off's extraction and
the flow's constraints. The top's register clock sinks spread 1.713 ns at
slow (3.652 to 5.366 ns); removing 32 delay buffers above late leaves took
that to 0.637 ns and 94 delay cells ahead of early leaves to 0.248 ns
(4.049 to 4.297 ns; 0.184 ns at fast), against partition-pin targets of
2.535 ns at slow and 1.083 ns at fast, which three delay cells met within
0.04 ns. It buffered 21 SRAM outputs over 48 fF and 186 SRAM inputs on long
nets, changed 902 cells and routed every signal net again from 09:42. The
detailed route went from 27,703 markers to 22 in the north strip (Metal2
shorts to the supply beside ``u_correction`` and ``u_combiner`` cells),
stayed between 22 and 25 for several slow passes, and ended with none at
11:08. Two antenna rounds put in 113 and 8 diodes for 60 and 6 antenna
violations, each routed again to no marker, and a third found none. The
ECO ended at 11:39 with no marker and no antenna net, at setup -1.274 ns at
slow and hold +0.014 ns at fast on the flow's constraints and its own
extraction; its first routed repair round began then.

A look at that database, before the routed repair rounds and with the
ECO's own extraction, in the third clone: ``make check-clock-arrival`` read
16,536 sinks with an insertion of 4.521 ns and a skew of 0.596 ns at slow
(top registers 4.055 to 4.521 ns, ``axi_clk`` registers 3.924 to 4.038 ns,
partition registers 3.961 to 4.354 ns behind pins at 2.489 to 2.555 ns),
and 1.943 ns and 0.232 ns at fast, within the specification's 5.1 ns and
0.7 ns. Inside the partition alone the check read 0.327 ns at
slow and 0.207 ns at fast, with an insertion of 1.685 ns from its pin
against 1.825 ns on ``mgi_channel_eco_18``.

``make check-flat-timing`` on the same database failed in func at slow:
setup -1.274 ns, TNS -47.96 ns, hold +0.135 ns. The worst path runs from
``u_axi/request_address[13]`` on ``axi_clk`` through the address decode of
``u_regs`` into ``u_seq/timer[8]`` on ``clk``. The register, an
``sg13g2_sdfrbpq_1``, drives 240 fF with 1.24 ns of slew, and a
``sg13g2_nor3_2`` of the decode 267 fF with 2.60 ns, so two long nets
between the host interface at the east end and the register file carry
2.2 ns of the path unbuffered. The flow's own report of the ECO read the
same -1.274 ns, so the worst path of the flow's constraints is this
functional one and not the test-mode bypass of earlier runs. The ECO's
repair before its full route had left -0.786 ns on the flow's constraints.
The first routed repair round, with its setup margin of 0.3 ns, took the
path to -0.967 ns by sizing 255 cells on the extraction and to -0.829 ns
on placement estimates with 51 buffers and 32 more sizings, still ending on
``u_seq/timer[8]``; it was routing those changes when the run was stopped.
At fast the func check passed: setup +2.538 ns, hold +0.050 ns.

Result
------

The partition of the current RTL, with F7's partition part and the routed
leaf balance of F9, passed sign-off (``signoff_mgi_channel_25``); its skew
inside itself fell from 0.624 ns to 0.327 ns at slow. No top of the current
design finished, so the top's sign-off, its own checks, views, pin table and
IR maps did not run, and the delivered layout lacks F7 and F8. The top's ECO
of the current design misses func setup by 1.274 ns at slow on two long
unbuffered nets from the host interface into the register file's decode,
which neither its repair before the full route nor its first routed round
took up (-0.829 ns on that round's estimates); that, not the clock tree, is
what stands between the current design and a top sign-off. Release run 7's
top ECO had met func setup after its first routed round on the same RTL
(+0.03 ns), so the flow is marginal on this path rather than unable. Flat
skew before the routed rounds met the specification (0.596 ns at slow).
Stage times on this machine: the partition to its routed base 62 min with 14
threads, its ECO 91 min with 7 threads beside the top's base, its sign-off
80 min beside the top's ECO, most of it the DRC, the top's ECO past 2.5 h
with 7 threads before its routed repair rounds. A whole ``make signoff``
therefore needs more than six hours on this machine at these thread
counts. The run's build folder was not kept.
