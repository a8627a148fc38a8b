Clean-checkout make signoff, release run 4
==========================================

Release run 4 built both levels of the design with the repairs of design
review F1 to F5 in a fresh clone with an empty build folder and an empty
HOME, with 10 threads for each flow and sign-off run, on the 15-core
machine. It is the first run in which the top's flow reads views of the
partition's routed base and runs beside the partition's ECO, and in which
the top is placed without the reserved ``clk``/``axi_clk`` skew and
repaired with it from the clock tree on.

The run was not one make invocation. All of them ran in the same clone,
which was moved forward between them; a stage whose inputs had not changed
was kept by its content key.

.. list-table::
   :header-rows: 1

   * - from (UTC, 2026-12-29)
     - commit
     - command
     - what it did
   * - 03:03
     - ``6477e1b``
     - ``make eco-mgi_channel NUM_CORES=10``
     - the partition's synthesis, floorplan and global placement; stopped
       at 03:08 once its global placement had ended
   * - 03:08
     - ``592f4f1``
     - ``make signoff NUM_CORES=10 SIGNOFF_JOBS=2``
     - the partition to its routed base and extraction, its views; the
       top to its routed base and extraction beside the partition's ECO,
       which stopped with ORD-2018 (``mgi_channel_eco_15``); ended at 04:20
       with the targets after the partition's ECO not made
   * - 03:55
     - ``6382f61``
     - ``make eco-mgi_channel NUM_CORES=10``
     - the partition's ECO with the orphan removal after routing
       (``mgi_channel_eco_16``), 03:55 to 04:39
   * - 04:41
     - ``6382f61``
     - ``make signoff NUM_CORES=10 SIGNOFF_JOBS=2``
     - stopped at 04:43 in the partition's finished views, once the
       partition's ECO was read (setup -0.252 ns and 17 slews)
   * - 04:44
     - ``b3ad3da``
     - ``make signoff NUM_CORES=10 SIGNOFF_JOBS=2``
     - the partition's ECO again with the routed repair of slew, load and
       setup (``mgi_channel_eco_17``), then the partition's sign-off, the
       top's ECO, the top's sign-off and the own checks

Every commit after ``6477e1b`` changed the top's flow constraints, the
Makefile, ``mk/eco.mk``, ``flow/common/eco.tcl``,
``flow/common/eco_hold.tcl``, the routed top's extraction configuration,
records or documents. None is an input of a partition stage before its ECO,
so the partition's routed base is what a clean checkout of ``b3ad3da``
builds with 10 threads on this machine.

The partition's stages had the same inputs as in release run 3, but its
global route read setup -2.09 ns before its repair against -2.00 ns there,
so the flow did not repeat that run's layout on this machine.

Results
-------

The run ended at 08:33 with ``make signoff`` failing. Neither level is
SIGNOFF PASS.

Partition (``mgi_channel_eco_17``, ``signoff_mgi_channel_19``). The routed
repair met 0.242 ns on placement estimates, and sign-off read setup
-0.358 ns at slow on 7 of 7,233 endpoints, all on the path from
``sample_q_1[9]`` through five buffers of 140 to 220 fF into
``u_direct_path/u_multiply_im/product_high[18]``. The repair timed its new
nets on placement estimates, so the buffers it left were too weak once
routed. Every other check passed, apart from the recorded setup figure.

======================  ==========================
check                   signoff_mgi_channel_19
======================  ==========================
setup, slow             -0.358 ns (fail)
hold, fast              +0.069 ns
IR drop                 0.094% (1.131 mV)
power (virus)           87.8 mW
clock skew, insertion   0.480 ns, 2.07 ns
DRC, LVS, antenna       pass
mutants                 90% and 95%
======================  ==========================

Top (``newberg_mgi_eco_20``, ``signoff_newberg_mgi_14``). The ECO began at
setup -0.773 ns and hold -0.002 ns on sign-off's extraction, with the
partition clock pins within 0.084 ns of their targets. Its repair met
+0.193 ns on estimates, the full detailed route ended with no marker, and
the routed repair (62 cells) left setup -0.054 ns on one endpoint of its own
extraction, hold +0.015 ns, no slew and one load over the limit.

======================  ==========================
check                   signoff_newberg_mgi_14
======================  ==========================
setup, slow             +0.137 ns
hold, fast              +0.015 ns
IR drop VDD, VSS        0.970%, 1.771% (fail, limit 1.1%)
power (virus)           407.8 mW
load                    fanout14487/X 321.7 fF against 300 fF (fail)
DRC, LVS, antenna       pass
levels, record          fail (partition FAIL; figures moved)
======================  ==========================

The VSS drop rests on the grid of design review F4. The opened VSS strap
fed each VSS tap one way only, and the partitions' VSS pins stop short of
the south VSS strap. Design review F6 gives the mend. The load miss is a
sg13g2_buf_1 that the routed repair inserted on placement estimates, with a
fanout of 9.

Own checks on both finished levels: scan (4 and 5 chains), reset states,
netlist BIST (14 SRAMs), utilization, TM2.bR, idle clock gates and the
virus-to-workload power ratio passed. Flat timing failed at slow in func on
the partition's setup path (-0.358 ns), and the flat clock arrival at slow
failed with skew 0.871 ns against 0.70 ns, of which 0.727 ns lies inside
the partitions (insertion 1.81 ns from the pin against a plan of 1.40 ns).
Flat timing in shift and at fast, and the flat arrival at fast, passed.

Not run in this release run: ``make clock-pin-skew``, the own checks' bad
cases, the views' read-back and the pin table.
