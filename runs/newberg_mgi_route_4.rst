Top routed without a marker
===========================

In run ``newberg_mgi_route_3`` the top's global routing overflowed by 3,224
gcell edges, nearly all between x = 3,250 and 4,000 um. A count of the nets
that cross each vertical cut of the placed strip showed why. About 400 to
550 nets cross every cut between x = 3,300 and 3,900 um, as at the centre,
but there scenario bank 1 fills the upper 119 um of the strip and leaves
only 100 um, about 350 horizontal tracks on Metal3 and Metal5, under it.
Partition 3's 207 north pins lay in the same place.

The fixes were judged at global routing, on the partition views from before
its pins moved, in trial runs on copies of the checkout:

.. list-table::
   :header-rows: 1

   * - trial
     - global overflow
     - where
   * - pins in the west 240 um of each partition, partition 0 mirrored
     - 4,656
     - x = 500 to 1,500 um, under bank 0
   * - the same, partitions 0 and 1 mirrored
     - 3,898
     - under bank 0, where the placer had spread the combiner
   * - the same, with partial blockages under both banks
     - 303
     - x = 1,250 to 1,500 um

In the first two trials the placer filled the band under bank 0 with the
combiner and the correction unit, as densely as the rest of the strip,
which it had not done before. Partial blockages at 25% steer global
placement away from under the banks. The detailed placer treats them as
full and could not place the banks' read capture registers, so
``flow/newberg_mgi/detail_place.tcl`` removes them first.

Run ``newberg_mgi_route_4`` (commit 24c51a1, on the partition's ECO views
of ``signoff_mgi_channel_5``) then went through::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          166077         52435           31.57%             0 /  1 /  3
    Metal3          261973        153316           58.52%             2 /  0 / 89
    Metal4          214720         21034            9.80%             0 /  1 /  1
    Metal5          294836        138917           47.12%             2 /  0 / 171
    Total           937606        365702           39.00%             4 /  2 / 264

    [INFO DRT-0199]   Number of violations = 0.

Detailed routing ended without a marker after seven passes in 22 minutes,
against 926 markers after four passes before. With less overflow the
repairs after global routing now run at the top too, their incremental
reroutes accepting the overflow that is left. Antenna repair cannot do
that: an earlier attempt of this run stopped with GRT-0232 after 28 minutes
of its first round, so the top inserts no diodes for now and 302 nets break
the antenna rule in the flow's check.

The partition clock pins were balanced after the tree (design review L7)::

    Partition clock pins target 1.766 ns (top registers less 1.927 ns of insertion)
    u_ch0 clk -0.054 ns from its target after a driver and 1 delay cells
    u_ch1 clk -0.041 ns from its target after a driver and 1 delay cells
    u_ch2 clk 0.017 ns from its target after a driver and 2 delay cells
    u_ch3 clk 0.034 ns from its target after a driver and 2 delay cells

.. list-table::
   :header-rows: 1

   * - figure
     - ``newberg_mgi_route_3``
     - ``newberg_mgi_route_4``
   * - global overflow (gcell edges)
     - 3,224
     - 264
   * - global wire length
     - 3.26 m
     - 3.22 m
   * - detailed routing markers
     - 926 after 4 passes
     - 0 after 7 passes
   * - antenna nets, flow check
     - 393
     - 302
   * - setup WNS, flow RCX, slow corner
     - -2.12 ns
     - -2.84 ns

Setup got worse. The worst paths are in the correction unit, whose second
multiply stage adds four quarter products in one cycle and whose cells
spread over 2 mm of the strip (design review L8). Between trials on the
same settings its setup after repair ranged from -0.9 to -2.3 ns, so the
unit needs a pipeline split rather than more repair.
