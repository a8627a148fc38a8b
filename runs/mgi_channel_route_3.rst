Partition routed without overflow
=================================

Staggering the reflection and fading tables (run ``mgi_channel_route_2``)
cut the partition's global overflow from 3,212 to 1,394 gcell edges, but
the rest sat in one place. The reflection table ended at x = 420 um and the
fading table started at x = 650 um, only a halo apart in height, so every
wire between the image band and the monopulse band still passed a throat
about 220 um wide. Detailed routing then stopped with 1,144 markers there
after four passes, and the nets that went round the throat set the
partition's setup miss (-7.03 ns at sign-off).

Both tables now stand at the west edge, one above the other. The fading
table faces south into the image band as before, and the reflection table
is mirrored to face north, towards the configuration pins, which are the
only other logic that reads it. The whole east side, 650 um, is one passage.
With no overflow left, the route stage was changed to repair slew,
capacitance, setup and hold on the global route's parasitics, to insert
antenna diodes at a 30% margin, and to let detailed routing run to the end
with antenna repair.

The run used the floorplan and route settings of commit bcde489 on the RTL
before commit aedb699, at four threads, from synthesis to GDS (about 55
minutes, 41 of them in detailed routing)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          203932        111406           54.63%             0 /  0 /  0
    Metal3          308463        107235           34.76%             0 /  0 /  0
    Metal4          281491         49543           17.60%             0 /  0 /  0
    Metal5          321118         18461            5.75%             0 /  0 /  0

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - figure
     - ``mgi_channel_route_2``
     - ``mgi_channel_route_3``
   * - global overflow (gcell edges)
     - 1,394
     - 0
   * - detailed routing markers
     - 1,144 after 4 passes
     - 0
   * - antenna nets (flow check)
     - 177
     - 0
   * - setup WNS, flow RCX, slow corner
     - -5.925 ns
     - -0.03 ns
   * - hold violations, flow report
     - 73 endpoints
     - 3 endpoints
   * - register clock arrival, pin to sink
     - 1.37 to 2.19 ns
     - 1.30 to 1.86 ns (skew 0.558 ns)

The clock figures come from ``make check-clock-arrival-partition-slow`` on
this run's netlist and SPEF. The tree still misses the plan's skew of
0.3 ns. Sign-off was not run on this layout, because the RTL changed after
it; the rebuilt partition is judged in its own sign-off run.

We also tried to leave a 200 um band of Metal5 under the partition's north
edge to the top, whose strip is short of east-west tracks. The partition
routed cleanly with it, but the top's global router did not use the band.
In three trials on the top's clock-tree database (Metal5 open in the
abstract with the supply via pads as its blockages, the pads as top-level
blockages instead, and no Metal5 blockage in the abstract at all) it laid no
Metal5 guide over the partitions, and the overflow stayed within 0.4% of the
fully blocked case. The band was dropped.
