Release run 7
=============

Release run 7 began to lay out both levels once more with the repairs of
design review F7 and F8 (RTL) and the partition's routed leaf balance of F9.
It signed off the partition and ended in the top's ECO, so no top layout of
it exists and no own check ran on its layouts. It is a ``make signoff SIGNOFF_JOBS=3 NUM_CORES=5`` in a
fresh clone at ``977200d`` with an empty build folder and an empty HOME, on
the 15-core machine. The clone took two bench commits while it ran, each
before the first sign-off that reads the bench: ``949cc01`` at 14:58 and
``ebcc8f0`` at 21:20, after the partition's bench, mutants and gate-level
runs had finished and before the top's sign-off. Neither changes an input of
a layout stage.

Every run was cut off at 18:35, during the report step of the partition's ECO,
which had finished its ECO and its routed repair. That step and the GDS were
run again at 20:08 under ``scripts/flow_stage.py`` with the stage's own
inputs and key, so that the stage's key was written as if in one go, and
``make signoff`` was started again. Every stage before it was kept by its
content key.

.. list-table::
   :header-rows: 1

   * - from (UTC)
     - commit
     - command
     - what it did
   * - 12-30 14:22
     - ``977200d``
     - ``make signoff SIGNOFF_JOBS=3 NUM_CORES=5``
     - the partition to its routed base (``mgi_channel_route_17``) by
       16:19 and its extraction; the top's synthesis, and from 16:21 the
       top's base (``newberg_mgi_route_20``) to 17:48 beside the
       partition's ECO (``mgi_channel_eco_19``, 16:21 to 18:35)
   * - 12-30 14:58
     - ``949cc01``
     - ``git pull`` in the clone; ``scripts/idle_gates.py --threads 3
       --timeout 10800`` by hand in the working tree
     - bench only; the idle-gate check on the RTL and bench of ``949cc01``
       passed by 16:51
   * - 12-30 18:35
     -
     -
     - every run was cut off
   * - 12-30 20:08
     - ``949cc01``
     - ``flow_stage.py --stage eco`` with the last step of the stage's
       command (``do-6_report do-gds``)
     - the partition ECO's report and GDS, to 20:09
   * - 12-30 20:09
     - ``949cc01``
     - ``make signoff SIGNOFF_JOBS=3 NUM_CORES=5``
     - the partition's finished views; its sign-off
       (``signoff_mgi_channel_22``, 20:09 to 21:22); the top's ECO
       (``newberg_mgi_eco_24``) from 20:13
   * - 12-30 20:45
     - ``949cc01``
     - ``signoff run signoff/mgi_channel.toml --only
       size,placement,routing,power,slack,exceptions --record``
     - renewed the partition's rows of ``runs/signoff.csv`` in the clone by 21:07,
       before the whole run's record check read them
   * - 12-30 21:20
     - ``ebcc8f0``
     - ``git pull`` in the clone
     - bench only
   * - 12-30 22:30
     -
     -
     - every run was cut off during the top ECO's second routed round,
       and the machine was replaced before the next run,
       so nothing of the build folder remains

Partition
---------

``mgi_channel_route_17`` is the partition's base at ``977200d``, which
carries F7's partition part (``rtl/mgi_channel_regs.sv``, ``38a558f``); no
later commit of the run changed an input of the partition's stages. The
clock tree balanced 3,475 sinks on 669 leaves, first at arrivals of 1.662
to 2.148 ns; after 255 delay cells, 112 weaker leaves lay between 1.727 and
2.148 ns, mean 1.953 ns. The global route took 2,933,251 um with no
overflow, and the detailed route ended with no marker at 16:15.

The ECO ``mgi_channel_eco_19`` began at setup +0.230 ns at slow and hold
+0.022 ns at fast on sign-off's extraction, changed 401 cells and ended its
full route at setup +0.170 ns and hold +0.037 ns. Its clock skew went from
0.475 ns to 0.543 ns after removals and to 0.526 ns after the ECO's leaf
balance. The routed repair then balanced the leaves on the ECO's own
extraction (``flow/mgi_channel/routed_leaves.tcl``): sinks 1.738 to 2.130 ns,
mean 1.866 ns, skew 0.392 ns at slow and 0.260 ns at fast before it, 0.402
and 0.270 ns after 8 faster cells; 28 cells changed in the repair, which
ended at setup +0.189 ns at slow, hold +0.063 ns at fast, with no marker and
no antenna net.

``signoff_mgi_channel_22`` on ``mgi_channel_eco_19`` gave SIGNOFF PASS
mgi_channel with 30 checks passed (frozen, rebuilt, levels and faults not
applicable): setup +0.329 ns at slow, hold +0.056 ns at fast, IR drop VDD
0.097% and VSS 0.092%, power 85.18 mW, wire 2,115,200 um, cell area
795,500 um2, 54,624 cells after synthesis, clock port skew 0.266 ns at slow
(none of 572 pins over), worst clock slew 69.2 ps at typical, mutants 27 of
30 and 19 of 20, DRC and LVS clean; the largest load is ``u_delay_ram``'s
``B_DOUT[31]`` at 59.84 fF.

Top
---

The top's base ``newberg_mgi_route_20`` on ``mgi_channel_route_17``'s views
ended its global route with no overflow (3,108,398 um; setup -0.87 ns and
hold +0.07 ns after the global-route repair) and its detailed route with 12
markers at 17:43.

The ECO ``newberg_mgi_eco_24`` on ``mgi_channel_eco_19``'s views began at
setup -0.629 ns at slow on sign-off's extraction. The skew of the top's own
register sinks went from 0.716 ns to 0.570 ns after 17 delay buffers were
removed and to 0.316 ns after 100 delay cells; the partition pins' targets
were 2.338 ns at slow and 0.995 ns at fast. 11 SRAM outputs above 48 fF were
buffered; 657 cells changed. The full route ended with no marker, and after
its antenna rounds the flow read setup -0.650 ns (78 endpoints) and hold
+0.044 ns. The first routed round changed 148 cells with no marker: setup
-0.793 ns on the flow's constraints, hold +0.050 ns at fast. The second
round had changed 113 cells when the run was cut off.

Every one of the flow's worst setup paths after the full route is a test
mode path: ``rst_n`` through the test-mode bypass of
``u_core_reset_sync`` into ``core_in_reset``, which since F7 feeds the
host registers' answer, to ``answer_rdata``. The top's flow constraints
(``constraints/newberg_mgi_flow.sdc``) leave ``test_mode`` and ``scan_en``
free, so the flow times it; sign-off's functional mode holds ``test_mode``
at 0 and does not. With the functional mode's case analysis, a probe of the
ECO's extraction read setup +0.04 ns at slow after the full route (worst in
``u_correction``) and +0.03 ns after the first routed round, hold +0.05 ns
at fast. So the routed repair spends its effort on a path that sign-off
does not time, and the top's functional margin is small.

Not run
-------

The top's output stage, the top's sign-off, the own checks on either
level's layout, the views and their read-back, the IR maps after and the
own checks' bad cases did not run. The idle-gate check passed by hand on
the RTL and bench of ``949cc01`` (520 idle cycles, 152 gates, no failure),
with a 10,800 s limit in place of the make target's 3,600 s.
