Second whole sign-off runs
==========================

``signoff run`` was made of both levels on the layouts of commit e1bd217
(runs ``mgi_channel_route_4`` and ``newberg_mgi_route_3``), in both modes
and at the slow, typical and fast corners, four threads each. The layouts
carry the gated RTL of commit aedb699, the partition's tables stacked at its
west edge, repair and antenna diodes after the partition's global routing,
the full-outline partition abstract and bank 1 kept 40 um from the east
edge. Their outline is the one derived from the gated RTL, because commit
a230c7b, which holds the frozen outline, came later.

============  ===============  ===============
check         mgi_channel      newberg_mgi
============  ===============  ===============
lock          PASS             PASS
design        PASS             PASS
bench         PASS             PASS
coverage      PASS             PASS
mutants       PASS             PASS
gatesim       pass [1]_        pass [1]_
size          PASS             PASS
equiv         PASS             PASS
rtl           PASS             PASS
structure     PASS             PASS
crossings     PASS             PASS
placement     PASS             PASS
macros        PASS             PASS
grid          PASS             PASS
routing       pass [1]_        OPEN
antenna       pass [1]_        OPEN
power         PASS             PASS
ir            PASS             ERROR [3]_
drc           pass [1]_        OPEN [4]_
lvs           pass [1]_        OPEN
corners       PASS             PASS
parasitics    PASS             PASS
slack         OPEN             OPEN
clocks        OPEN             OPEN
electrical    OPEN             OPEN
sdc           PASS             PASS
constrained   PASS             PASS
exceptions    PASS             PASS
record        FAIL [2]_        ERROR [5]_
levels        N/A              OPEN
============  ===============  ===============

.. [1] The check found nothing, and failed only because ``signoff/pending``
   still held a row for it. The rows were removed after the run.
.. [2] The figures differed from ``runs/signoff.csv``, which held the first
   run's; the new figures were entered after the run.
.. [3] VDD passed at 1.04% against 1.1%. VSS could not be analysed: the tap
   at 1/6 of the width lies on no VSS strap, because the taps are placed for
   the frozen die of 4,462.08 um and this layout is 4,454.40 um wide.
.. [4] The kit's deck was killed for lack of memory (about 10 GB a deck)
   while a second top DRC ran beside it. There is no DRC figure.
.. [5] ``runs/signoff.csv`` had no row for the top; its figures were entered
   after the run.

The partition's run ended in SIGNOFF FAIL (20 passed) after 2,107 s.

What changed in the partition since the first run (setup -7.03 ns, 1,144
router markers, 123 DRC markers, 9 LVS shorts, 178 antenna nets):

- The tables no longer leave a throat, so global routing has no overflow and
  detailed routing ends without a marker. Antenna diodes inserted after
  global routing and after detailed routing leave no antenna net.
- Setup is missed by 1.02 ns on 16 endpoints, all on the synchronous reset
  fan-out into the diffuse tap: the reset register drives an inv_1 (1.07 ns)
  and a chain of buf_1 into a nor2_1 (2.03 ns). The flow's own extraction
  read -0.42 ns there, sign-off's maximum-RC extraction reads more. The
  routed ECO (run ``mgi_channel_eco_1``) sized the worst drivers and reached
  -0.333 ns on the flow's extraction; it was not signed off.
- Slews (43 pins at the slow corner, worst 3.40 ns against 2.51) and loads
  (15 pins, worst 107.3 fF at the fading table's A_DOUT[20] against 64 fF)
  remain, and 18 clock pins of the diffuse tap registers see up to 310 ps
  against 150 ps at the typical corner.
- Static IR drop at the virus power: 1.20 mV (0.10%) on VDD and 1.15 mV on
  VSS. Power of the virus run 83.0 mW, against 86.2 mW before the gating.

The top's run ended in SIGNOFF FAIL (20 passed) after 4,265 s, most of it
in DRC.

- Global routing overflow fell from 5,751 to 3,224 gcell edges, and the
  router markers after four passes from 2,678 to 926. What is left lies
  between x = 3,250 and 4,000 um, where partition 3's configuration and
  output pins and the east-end units meet under scenario bank 1. The LVS
  faults at the partitions' edges fell from 925 to 464, all of them where
  top wires were forced into partition 3 there, and shorts are 35.
- Setup is missed by 2.57 ns in the correction unit and hold by 0.25 ns on
  partition outputs into the combiner. The top is still repaired only after
  the tree, because the incremental reroute of the stock repair cannot accept
  overflow.
- The root buffers of the axi_clk and combiner capture trees drive 16 sinks
  against the kit's 8, and bank 0's read-capture gate enable is driven
  across the strip (567.9 fF).
- VDD drops 1.04% at the virus power, worst at the node where each
  partition's 83.0 mW joins the top's grid. The first run read 0.21% with the
  same five taps; the clean-checkout run of commit f69883b below reads 1.11%
  on VDD and 1.25% on VSS, so the change comes with the partitions' current
  and not with this layout. Its cause was not examined.

The own checks on the same final netlists:

==========================  ==========  ======================================
check                       result      figure
==========================  ==========  ======================================
``check-scan-mgi_channel``  pass        4 chains of 826 and 827 flops
``check-scan-newberg_mgi``  pass        4 chains of 3,894 and 3,898, one of 92
``check-reset-states``      pass        1,231 and 2,783 samples known
``check-netlist-bist``      pass        14 SRAMs, done after 5,386 cycles
``check-power``             pass        idle 11.5%, virus 109.4%
``check-flat-timing``       fail        setup -2.121 ns, hold -0.436 ns
``check-clock-arrival``     fail        skew 1.759 ns, insertion 3.994 ns
``check-utilization``       pass        both levels
``check-topmetal2``         pass        no TM2.bR violation
==========================  ==========  ======================================

Flat timing also counts 128 loaded nets of the top without parasitics,
against the check's limit of 10, which it reports as a fault of its own.

Partition on the frozen outline
-------------------------------

After commit a230c7b the partition was rebuilt from synthesis with the
frozen outline (1,092.00 x 1,515.78 um, run ``mgi_channel_route_5``: no
global overflow, no detailed routing marker) and signed off again
(``signoff_mgi_channel_3``, 1,614 s). It ended in SIGNOFF OPEN with 26
checks passed, routing, antennas, DRC, LVS, gatesim, IR drop and the record
among them. Open are slack (setup -1.14 ns on the same reset fan-out, hold
-0.095 ns at the fast corner from the ``mbist_data`` input to the reflection
table's BIST data pins), clock-pin slews (301.5 ps against 150 ps, 26 pins)
and electrical (32 slews, 12 loads). IR drop is 1.42 mV (0.12%) on VDD and
1.28 mV on VSS, and the virus power 82.4 mW. The top was not rebuilt on
this partition yet.

Clean checkout
--------------

``make signoff`` was run once from a clean clone of commit f69883b (before
the changes above), at four threads, starting at an empty build
folder. It rebuilt both levels from synthesis to GDS and ran both sign-off
runs, in about 3 hours 35 minutes: the partition ended in SIGNOFF FAIL
(20 passed; routing, antenna, DRC, LVS, slack, clocks and electrical open,
gatesim and record failed), and the top in SIGNOFF FAIL (20 passed; ir
failed at 1.11% on VDD and 1.25% on VSS, gatesim and record failed). The own checks then ran on its final
netlists and ended at 21:33, 4 hours 50 minutes after the start: scan shift
(4 partition chains of 825 and 826 flops, top chains of 3,923 to 3,928 and
92), four-state reset, BIST on all 14 SRAMs, utilization and TM2.bR passed;
idle power (17.6% of the workload, on the RTL before the gating), flat
timing (func setup -3.484 ns at slow, hold -0.363 ns) and flat clock
arrival (skew 1.635 ns, insertion 4.141 ns) failed. The target exited with
an error, as it must while any check fails. The run shows that every level
rebuilds from committed files alone; its figures belong to commit f69883b.
