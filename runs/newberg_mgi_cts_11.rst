Top clock tree: leaf nets, root fanout and arrival at both corners
==================================================================

Cause
-----

Sign-off of ``newberg_mgi_route_10`` (``signoff_newberg_mgi_9``) failed
``clocks`` with 19 register clock pins over 150 ps at the typical corner
(worst at ``bist_fail_in[0]$_DFF_P_/CLK``) and ``electrical`` with
three clock roots driving 16 loads against 8. Both faults were already in
the tree's database. We read ``4_cts.odb`` of that run with placement
parasitics, one corner a session:

- The ungated register tree (``clk_regs``, 152 sparse sinks along the
  4.4 mm strip) had leaf nets whose sinks lay up to 1.4 mm from their driver
  (``clknet_5_27_1_clk_regs``, and ``net11256`` behind the tree builder's
  repair buffer ``wire11258``). 30 register clock pins were over 150 ps at the
  slow corner and 29 at the typical one, the worst at 594.5 ps and 576.2 ps.
- ``clkbuf_0_jtag_tck``, ``clkbuf_0_u_seq/word_clk`` and
  ``clkbuf_0_u_regs/setting_clk`` each drove 16 buffers.
- The hook balanced every group at the slow corner only. The far ungated
  sinks stood 0.86 ns (slow) and 0.60 ns (fast) after the partitions' mean
  register arrival, and the pair registers up to 0.22 ns, while three of the
  four capture groups that feed them stood within 0.05 ns of it.
- The partition pins were placed against the midpoint of the earliest and
  latest clock tree paths in the partition's views (1.931 ns slow, 0.913 ns
  fast). Timed from its own netlist and SPEF, the partition's mean register
  arrival is 1.802 ns slow and 0.824 ns fast (3,310 registers), since most of
  its registers sit near the earliest path. The partitions were therefore
  about 0.1 ns early against the top.

At the tree the fast corner alone showed 199 hold endpoints (worst
-0.625 ns). Global routing's repair then found 758 (-0.604 ns, mostly
``u_combiner/pair*/SCD`` and ``D``, and ``u_scen_ram1/u_macro/A_DIN``), and
its database held 1,045 delay cells against 10 after the tree.

Change
------

``flow/newberg_mgi/cts_balance.tcl`` now works in this order after the tree
builder:

- Every clock net is walked from ``clk``, ``axi_clk`` and ``jtag_tck``.
  Register, SRAM and partition clock pins more than 150 um from their driver
  are grouped (at most 8, within 100 um along the strip) behind a
  sg13g2_buf_8 at their centre. That buffer's input is moved to a tree net of
  the same clock gate or port within 300 um whose loads arrive nearest to the
  original driver's input and no more than 0.1 ns later. Only where none is
  near do repeaters lead back to the old driver. Buffers left driving
  nothing are taken out, up the tree. A net that still has more than 8 loads
  is split into equal groups, each behind a sg13g2_buf_16.
- Each gated branch, the ``axi_clk`` root and then each leaf net of ``clk``
  and ``axi_clk`` registers get delay cells until their mean arrival meets
  the ``clk`` registers' mean at both corners. A cell stays only if it
  reduces the worse of the two errors and passes the target by no more than
  0.05 ns. Steps run from sg13g2_dlygate4sd3_1 down to sg13g2_buf_16, and
  leaf nets use buffers only.
- The partition's mean register arrival is timed at slow and fast in two
  ``sta`` sessions started by the hook on ``PARTITION_VIEWS``' netlist and
  SPEF (about 25 s, both at once), and the partition pins are brought to the
  top mean less that depth at both corners. The midpoint of the views stays
  as the fallback for views without a netlist, with a warning. An empty
  netlist and SPEF stop the hook with FLW-0923.

The flow's settings are unchanged. ``make cts-newberg_mgi`` would first
rebuild the partition's extraction and ECO, because the sign-off folders are
not in this build, so the tree was run with the ``cts-newberg_mgi`` rule's own
``flow_stage.py`` command from ``3_place.odb``.

Runs
----

All five started from the same ``3_place.odb``.

- ``newberg_mgi_cts_11a``: far sinks behind repeater chains from their old
  driver, coarse steps. Fanout and slew met, but 13 ungated registers stood
  up to 1.0 ns (slow) late behind their repeaters.
- ``newberg_mgi_cts_11b``: far sinks moved to near taps. 164 of 165 far
  groups found one, and one repeater was placed. 2 min 57 s.
- ``newberg_mgi_cts_11c``: leaf nets balanced too, with delay cells first
  (11 min 34 s).
- ``newberg_mgi_cts_11d``: leaf nets with buffers only, and an overshoot of
  0.05 ns (7 min 29 s). The leaf buffers whose sinks had all moved, and the
  tree builder's repair buffers behind them, were left driving nothing.
- ``newberg_mgi_cts_11e``: as ``11d``, with those idle buffers taken out
  (7 min 55 s). This is the committed hook, and the figures below are its
  own.

``newberg_mgi_cts_11e`` log lines::

   Clock nets: 1002 walked, 165 far sink groups, 164 of them moved to a near tap, 1 repeaters, 3 nets split, 45 idle buffers removed
   axi_clk: -2.738 ns from its target before, -0.099 ns after 4 delay cells
   Leaf nets: 583, 219 of them delayed
   Partition clock pins target slow 1.866 fast 0.900 ns (insertion slow 1.801650441528716 fast 0.8241630421402948)
   u_ch2 clk: -0.512 ns from its target before, -0.034 ns after 3 delay cells

Results
-------

Arrivals are given against the partitions' mean register arrival (each pin's
arrival plus the partition's own mean register depth at that corner). They
were read in OpenROAD on ``4_cts.odb``, one corner's Liberty a session, with
the flow's SDC, propagated clocks and placement parasitics, midway between
early and late arrival as sign-off's arrival procedures take it. Ranges are
the earliest and latest register of the group, single values the group's
mean. The after columns are ``newberg_mgi_cts_11e``.

.. list-table::
   :header-rows: 1

   * - group
     - slow, before
     - slow, after
     - fast, before
     - fast, after
   * - all top ``clk`` registers (2,494)
     - -0.045 to +0.859
     - -0.147 to +0.126
     - -0.040 to +0.596
     - -0.106 to +0.153
   * - ungated registers (152)
     - +0.116 to +0.859
     - -0.119 to +0.035
     - +0.021 to +0.596
     - -0.099 to +0.009
   * - ``u_combiner/capture*``, four gates
     - +0.029 to +0.236
     - -0.113 to +0.064
     - -0.028 to +0.088
     - -0.083 to +0.014
   * - ``u_combiner/pair*``
     - +0.048 to +0.221
     - -0.123 to +0.063
     - +0.062 to +0.218
     - +0.008 to +0.153
   * - ``u_combiner/sum*``
     - +0.135
     - -0.029
     - +0.094
     - +0.025
   * - ``u_correction`` stages 4 to 8
     - +0.007 to +0.174
     - -0.053 to +0.008
     - +0.041 to +0.075
     - -0.018 to +0.014
   * - scenario SRAM clock pins
     - +0.223, +0.084
     - +0.094, -0.040
     - +0.104, +0.018
     - +0.046, -0.038
   * - ``axi_clk`` registers (93)
     - +0.118
     - -0.006
     - -0.040
     - -0.092
   * - partition clock pins, spread
     - 0.051
     - 0.033
     - 0.097
     - 0.076

The capture rows give the four gates' means. The other groups range from
-0.116 to +0.068 ns (slow) and -0.091 to +0.042 ns (fast) after the change.

.. list-table::
   :header-rows: 1

   * - count
     - before
     - after
   * - clock drivers over 8 loads
     - 3 (16 each)
     - 0
   * - register clock pins over 150 ps, typical
     - 29, worst 576.2 ps
     - 0, worst 62.7 ps
   * - register clock pins over 150 ps, slow
     - 30, worst 594.5 ps
     - 0, worst 93.9 ps (at ``u_ch2/clk``)
   * - clock nets over 300 um from driver to a load
     - 59
     - 24 (trunk nets between tree buffers, and the ``jtag_tck`` port wire)
   * - hold endpoints at the tree, fast alone
     - 199, worst -0.625 ns
     - 161, worst -0.265 ns
   * - hold at the tree, flow's two-corner session
     - -0.75 ns
     - -0.60 ns
   * - setup at the tree, flow estimate
     - -0.66 ns
     - -0.67 ns
   * - cells after the tree
     - 28,747
     - 28,974

The latest register now arrives 3.824 ns (slow) after ``clk``, and the
partitions' own latest clock tree path of 2.340 ns after their pins at
1.881 to 1.914 ns gives about 4.25 ns of insertion, within 5.1 ns. Before
the change the same sum was about 4.09 ns.

The worst hold endpoints at the fast corner are now data paths into the
scenario SRAM (``u_scen_ram1/u_macro/A_DIN``, 31 of the worst 60) and the
scan input of pair registers (16), whose mean still stands 0.04 to 0.14 ns
after the four capture groups' means at the fast corner. The pair tree keeps
0.15 ns of spread inside, from trunk nets of up to 650 um between its own
buffers, which this change leaves alone.

Global route
------------

The flow's global-route stage (``flow/common/global_route_stage.tcl``, as
the route rule runs it) was run on both new trees. Its figures are the flow's
own, in its two-corner session on global-route parasitics.

.. list-table::
   :header-rows: 1

   * - at global route
     - ``newberg_mgi_route_10``
     - ``newberg_mgi_grt_11d``
     - ``newberg_mgi_grt_11e``
   * - hold endpoints found by the repair
     - 758
     - 594
     - 632
   * - worst and total hold slack before the repair
     - -0.604, -51.33 ns
     - -0.535, -14.27 ns
     - -0.537, -23.17 ns
   * - delay cells in the database after the repair
     - 1,045
     - 601
     - 732
   * - setup and hold after the repair
     - -0.83, -0.10 ns
     - +0.10, -0.12 ns
     - -0.01, -0.10 ns
   * - overflow
     - 1,098
     - 907
     - 891
   * - cells
     - 30,730
     - 30,565
     - 30,646

The repair reported these lines on ``newberg_mgi_grt_11e``::

   [INFO RSZ-0046] Found 632 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -0.537 | -23.171 | u_scen_ram1/u_macro/A_DIN[0]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack max -0.01
   worst slack min -0.10

The worst endpoint is still an input of ``u_scen_ram1``, a data path that
skew does not explain. The hold total fell by more than half, and 30% fewer
delay cells went in. The flow's setup estimate after the repair rose from
-0.83 to -0.01 ns.

Not checked
-----------

- No detailed route, extraction or sign-off on this tree. The typical-corner
  slew and the fanout were read on placement parasitics, and sign-off reads
  them on the extracted layout.
- The setup path ``capture[112]`` into ``pair[29]`` was not traced on the
  new global route, so the share of the setup gain that it holds is not
  known.
- Flat arrival over both netlists (the own clock check) was not run, since
  it needs a routed top.
- The partition's own skew (0.817 ns slow) is unchanged and still takes the
  flat skew over 0.7 ns.
- The specification's clock tree section still describes d as the midpoint
  of the slow view's clock tree paths and a balance at the slow corner. It
  was not changed with this run.
- ``make cts-newberg_mgi`` itself was not run to the end (see above).
