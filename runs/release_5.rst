Release run 5
=============

Release run 5 built the new layout of both levels with the supply taps of
design review F6 (both rails reach the die edge, the opened VSS strap
bridged, the partitions' VSS pins extended to the south strap) and with the
routed repair sizing on the extraction first. It ran in a fresh clone whose
``build`` folder was release run 4's, on the 15-core machine with an empty
HOME. Stages whose inputs had not changed since release run 4 were kept by
their content keys: the partition up to its routed base and views, and the
top's synthesis. So this is not a clean-checkout ``make signoff``. Every
stage that the changes reach ran again.

.. list-table::
   :header-rows: 1

   * - from (UTC, 2026-12-29)
     - commit
     - command
     - what it did
   * - 15:48
     - ``28f4c12``
     - ``make signoff-run-mgi_channel NUM_CORES=8``
     - the partition's ECO with the sizing on the extraction; stopped by
       hand at 16:18 in its detailed route, to take in ``1a4c9ea``
   * - 16:17
     - ``5743b66``
     - ``make parasitics-newberg_mgi NUM_CORES=6``
     - the top's base with the new grid; its final stage failed at 16:58,
       since the pin extensions left an empty VDD special wire, which DEF
       writes as a bare ``ROUTED`` and KLayout would not read
   * - 16:18
     - ``1a4c9ea``
     - ``make signoff-run-mgi_channel NUM_CORES=8``
     - the partition's ECO (``mgi_channel_eco_18``) and its sign-off
       (``signoff_mgi_channel_20``), to 17:39
   * - 17:00
     - ``e2bfa72``
     - ``make parasitics-newberg_mgi NUM_CORES=6``
     - the top's base (``newberg_mgi_route_18``) and sign-off's
       extraction of it, to 17:44
   * - 17:44
     - ``e2bfa72``
     - ``make eco-newberg_mgi NUM_CORES=12``
     - the partition's finished views and the top's ECO
       (``newberg_mgi_eco_21``)
   * - 17:47
     - ``ececeba``
     - ``signoff run signoff/mgi_channel.toml -j 5``
     - the partition's sign-off again with its recorded figures renewed
       (``signoff_mgi_channel_21``)
   * - 18:31
     - ``ececeba``
     - ``signoff run signoff/newberg_mgi.toml -j 10``, ``make -k own-checks
       NUM_CORES=4``
     - the top's sign-off (``signoff_newberg_mgi_15``), to 19:30, and the
       own checks beside it
   * - 19:50
     - ``ececeba``
     - ``make clock-pin-skew NUM_CORES=4``
     - the pin skew tolerance on the finished levels
   * - 21:09
     - ``ececeba``
     - ``make supply-taps``
     - the supply-tap check on the top's floorplan

Partition
---------

The routed repair sized on sign-off's extraction first, then repaired on
placement estimates with no sg13g2_buf_1. It took the full route's setup
from -0.315 ns (60 slews) to +0.208 ns on its own extraction. Sign-off read
+0.300 ns. ``signoff_mgi_channel_20`` failed only on ``record``, since setup
had moved from the recorded +0.081 ns. With the partition's rows of
``runs/signoff.csv`` renewed from it, the same layout gave SIGNOFF PASS
(``signoff_mgi_channel_21``, 30 passed).

======================  ==========================  ==========================
check                   release run 4 (``_19``)     release run 5 (``_21``)
======================  ==========================  ==========================
setup, slow             -0.358 ns                   +0.300 ns
hold, fast              +0.069 ns                   +0.062 ns
IR drop, worse rail     0.094%                      0.096%
power (virus)           87.8 mW                     87.7 mW
verdict                 FAIL                        PASS
======================  ==========================  ==========================

Top
---

The grid of design review F6 left placement, the clock tree and the global
route exactly as in release run 4 (3,129,379 um of global route). The ECO
began at setup -0.829 ns on sign-off's extraction, changed 646 cells and
routed to no marker and no antenna net. The routed repair took setup from
-0.406 ns to -0.060 ns. It repairs hold only where a level sets a routed hold
margin, and the top sets none, so one hold miss at slow stayed. One load at
an SRAM output stayed too, since the repair gives a stronger drive only to
kit cells.

======================  ==========================  ==========================
check                   release run 4 (``_14``)     release run 5 (``_15``)
======================  ==========================  ==========================
setup, slow             +0.137 ns                   -0.060 ns (1 endpoint)
hold, slow and fast     +0.056, +0.015 ns           -0.024 (1), +0.015 ns
IR drop VDD             0.970%                      0.97%
IR drop VSS             1.771% (fail)               0.94%
load                    fanout14487/X 321.7 fF      ``A_DOUT[54]`` 67.55 fF
DRC                     clean                       240 TopVia2 markers
======================  ==========================  ==========================

The DRC markers lie on the south VSS strap, where a partition pin's
TopMetal1 extension put its own TopVia2 array 0 to 2.5 um from the array of
a band strap that it runs over, 14 places in all. ``13861cf`` mends the
grid script; its floorplan has no two arrays closer than 1.06 um, but no
layout of it was built.

Own checks on both finished levels: scan, reset states, netlist BIST, power
ratio (idle 11.2%, virus 108.2% of the workload), utilization and TM2.bR
pass. Flat timing fails at slow on the top's two paths above. The flat clock
arrival fails at slow with 0.751 ns of skew against 0.7 ns (0.871 ns in
release run 4), 0.624 ns of it inside each partition. ``make
clock-pin-skew`` gives ``axi_clk`` up to 0.211 ns late and 0.264 ns early
at fast, and 0.496 ns and 0.772 ns at slow.

``make supply-taps``, run by hand at 21:09 on the run's floorplan, passed
and matched the sign-off configuration. The idle gate check was still
running when these records were written, so its result is not recorded.
Not run: the own checks' bad cases, the views and their read-back.
