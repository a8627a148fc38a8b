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
