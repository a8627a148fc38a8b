Top ECO: guides through a partition, and one detailed route
============================================================

Cause
-----

The top's ECO of ``newberg_mgi_route_10`` was stopped twice
(``newberg_mgi_eco_10`` and ``newberg_mgi_eco_11``) in the detailed route of
its antenna round. Both logs show the same course. The ECO's full route
ended its 20 passes with 19 markers, 16 of them shorts of one net against
``u_ch1``, deep inside the partition::

    violation type: Short
        srcs: net:chout_data\[126\] inst:u_ch1
        bbox = (1491.2600, 1510.6400) - (1491.4600, 1539.8200) on Layer Metal3

``u_ch1`` ends at y = 1546.02 um and obstructs Metal1 to Metal5 over its
whole area, and ``chout_data[126]`` runs 1.06 mm from ``u_ch1/chout_sum_q[14]``
west to the combiner. The full global route had overflowed 1,361 gcell
edges in the strip (Metal3 504, Metal5 801), and its congestion report shows
where it put the excess: 102 gcells inside ``u_ch1`` with capacity 0 and
usage 1, used by four nets. ``chout_data[126]`` alone held 46 of them, from
x = 1,382 to 1,634 um and y = 1,497.6 to 1,540.8 um, exactly where its
shorts lie. The detailed router cleared three of the four nets and left the
fourth.

The full route's seventh pass was its first guide-tile pass, with 93
markers. The router builds one worker from every original guide of a net at
a marker, and one batch of that pass ran on one thread for 27 minutes
(cpu time 00:27:22 against 00:27:16 elapsed, peak memory up from 3.5 to
5.0 GB). The log at verbose level 1 names no worker, so the tile is not
known. Of the 19 markers left at the end, 16 were on the net whose guides
crossed the partition.

The antenna round then found 127 nets, put in 266 diodes and routed those
nets again globally. The detailed route that followed started again from
every net, as each detailed route does, since its first pass rips up
everything: 19 markers at 10% of the first pass,
12,575 at its end. Its seventh pass, again a guide-tile pass with 95
markers, ran on one thread for 28 minutes in ``newberg_mgi_eco_10`` and 40
minutes in ``newberg_mgi_eco_11``.

We repeated the full global route on the routed layout before the ECO, with
every signal wire removed, for three sets of layer adjustments:

.. list-table::
   :header-rows: 1

   * - Metal2, Metal3, Metal4 and Metal5
     - congested gcells
     - overflow
     - congested gcells inside a partition
     - guides inside a hardened block
     - run time
   * - 0.3, 0.2, 0.1, 0.1 (the flow's)
     - 817
     - 1,276
     - 62
     - 23 of 3 nets
     - 80 s
   * - 0.3, 0.1, 0.05, 0.05
     - 32
     - 35
     - 0
     - not counted
     - 27 s
   * - 0.3, 0, 0, 0
     - 2
     - 2
     - 0
     - 0
     - 6 s

Antenna repair on that global route took 35 s with the flow's adjustments
(116 nets, 95 jumpers and 34 diodes, none left) and 26 s without spare
capacity (126 nets, 131 jumpers and 15 diodes, none left).

Change
------

- Where a level is routed in full, the ECO repairs antennas on its global
  route (three iterations, ratio margin 30%), so that its one detailed
  route takes the diodes and jumpers (commit ``976d7b5``).
- The antenna rounds and the reroutes at markers after the detailed route,
  each a whole detailed route again, are set per level. The top takes
  none.
- The ECO prints its marker count. With markers left it writes
  ``6_eco_markers.odb`` for inspection and fails, so the make target fails;
  it no longer writes such a layout as the finished level.
- The ECO counts the guides that run inside a hardened block on a layer
  that the block obstructs, and prints the count.
- The top's full global route keeps no spare capacity on Metal3 to Metal5
  (commit ``152096d``).
- ``make eco-LEVEL`` stops the ECO after ``ECO_TIME_LIMIT`` minutes (180)
  and fails (commit ``7465cef``).
- The detailed route writes its markers after every pass
  (``6_eco_drc.rpt-N``), so that a stalled pass can be placed by the markers
  it started from (commit ``c64ccab``, after this run).

The partition's ECO routes incrementally, so only the marker handling, the
time limit and the per-pass reports reach it. Its stages were not run
again, because its stamps were keyed to the new ECO script.

Run ``newberg_mgi_eco_12``
--------------------------

``make eco-newberg_mgi NUM_CORES=6`` with the files of commit ``7465cef``.
The build folder held no sign-off extraction of the partition, so make was
given ``-o parasitics-mgi_channel``; every stage before the top's ECO was up
to date. The repair repeated that of the runs before::

    ECO after the chain removal slow: worst setup slack -1.619 ns, worst hold slack 0.162 ns
    ECO changed 495 cells and removed the wires of 783 of 1177 touched nets
    Total          1094933        366214           33.45%             0 /  2 /  3
    ECO global route: 0 guides of 0 nets run inside a hardened block
    [INFO GRT-0012] Found 117 antenna violations.
    [INFO GRT-0302] Inserted 113 jumpers for 103 nets.
    [INFO GRT-0015] Inserted 14 diodes.
    [INFO GRT-0012] Found 0 antenna violations.

The global route now kept every guide out of the partitions, with 3 gcell
edges over, and it was 7% shorter (3.188 m against 3.445 m), since no net
went round through a partition. The detailed route, however, converged far
more slowly than before. Its guides leave no spare track on Metal3 to
Metal5, and most markers were on Metal2, the pin-access layer::

    [INFO DRT-0199]   Number of violations = 529.
    Viol/Layer      Metal2 Metal3 Metal4 Metal5
    Metal Spacing      121      7     18      0
    Min Area             1      0      0      0
    Short              288     55     32      7

With its markers above the threshold of the guide-tile and stubborn-tile
passes, every pass was an optimization pass over the whole level:

.. list-table::
   :header-rows: 1

   * - pass
     - ``newberg_mgi_eco_11``, full route
     - minutes
     - this run
     - minutes
   * - 0
     - 25,972
     - 7.1
     - 32,271
     - 10.9
   * - 1
     - 10,278
     - 6.6
     - 14,407
     - 9.8
   * - 2
     - 9,939
     - 6.2
     - 14,943
     - 8.7
   * - 3
     - 841
     - 3.7
     - 2,823
     - 9.4
   * - 4
     - 168
     - 1.6
     - 1,789
     - 5.6
   * - 5
     - 120
     - 1.1
     - 1,292
     - 3.9
   * - 6
     - 93
     - 0.7
     - 980
     - 2.5
   * - 7
     - 81 (guides tiles)
     - 27.3
     - 844
     - 3.0
   * - 8
     - 50 (guides tiles)
     - 5.2
     - 716
     - 4.8
   * - 9
     - 49 (guides tiles)
     - 0.4
     - 529
     - 6.8
   * - 10
     - 44 (guides tiles)
     - 0.2
     - 383
     - 5.8
   * - 11
     - 43 (guides tiles)
     - 0.1
     - 242
     - 6.5
   * - 12
     - 43 (guides tiles)
     - 0.1
     - 193
     - 12.1
   * - 13
     - 18 (stubborn tiles)
     - 4.7
     - 158
     - 9.9
   * - 14
     - 15 (guides tiles)
     - 0.0
     - 149
     - 11.6
   * - 15
     - 14 (guides tiles)
     - 0.0
     - stopped
     - 

The later passes of this run spent most of their time on one thread (pass
12 ran at 90% after 4 minutes and ended after 12, with a peak of 6.7 GB;
pass 13 reached 8.4 GB). Pass 14 took the markers only from 158 to 149 in
11.5 minutes, and the run was stopped in pass 15, two hours after its start
and about 115 minutes into the detailed route.

No database was written and no sign-off run was made, so setup, hold,
antennas and electrical figures after the ECO are only the ECO's estimate
before routing (-1.619 ns setup and +0.162 ns hold at the slow corner,
three setup violators at clock-gate enables).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``newberg_mgi_eco_11``
     - ``newberg_mgi_eco_12``
   * - global route overflow (gcell edges)
     - 1,361
     - 3
   * - guides inside a partition
     - 102 gcells of 4 nets
     - none
   * - global route wire length
     - 3.445 m
     - 3.188 m
   * - antenna nets before the detailed route
     - not repaired (127 after it)
     - 117, repaired to 0 on the global route
   * - detailed routes
     - two, the second stopped in its seventh pass
     - one
   * - markers after pass 6
     - 93
     - 980
   * - markers at the end
     - 19 after 20 passes, then the antenna round
     - 149 after pass 14, stopped in pass 15
   * - database
     - none
     - none

Not checked
-----------

- Whether one detailed route with the moderate adjustments (0.1 on Metal3,
  0.05 on Metal4 and Metal5), which kept the partitions clear on the layout
  before the ECO with 35 gcell edges over, converges faster. That is the
  next run.
- The ECO's marker failure and the time limit were not reached in this run,
  since it was stopped by hand; the new code up to the detailed route ran
  as expected (the counts above).
- The partition's ECO was not run with the new script.
- Sign-off of the ECO variant, and the antennas left after a detailed route
  that takes the diodes from the global route.
