Partition: leaf buffers beside far sink groups
==============================================

Sign-off ``clocks`` failed at the partition on the slew at register clock
pins, at most 150 ps at the typical corner: 38 pins in release run 2
(``signoff_mgi_channel_11``), 20 on the whole ECO with the committed scripts
(``signoff_mgi_channel_13r``), and 30 in the clean-checkout partition run at
``055afe6`` (``signoff_mgi_channel_14``, below). Each slow pin of
``signoff_mgi_channel_13r`` sat behind a leaf that stood far from its sinks,
read on sign-off's typical extraction::

    net                                          driver         sinks  distance  worst
    clknet_3_5__leaf_u_regs/g_shadow[4].shadow_clk  sg13g2_buf_16  4      430 um    215 ps
    clknet_3_5_0_u_regs/g_shadow[0].shadow_clk      sg13g2_buf_16  4      460 um    162 ps
    clknet_5_19__leaf_clk_regs                      sg13g2_buf_16  6      380 um    205 ps
    clock_leaf_net15178                             sg13g2_buf_8   1      240 um    159 ps

The sinks themselves lie close together (the four of the first within
28 x 35 um), and the driver's own output slew is 36 ps. For most of the gated
nets the tree builder makes no leaf buffers of its own (``Leaf buffers 0`` in
its log), and hangs the sinks on the branch buffer where the branch ends,
up to 460 um away. The tree hook's split of branch buffers then puts its
leaf at the branch buffer, as far from the sinks.

Fix
---

The tree hook (``flow/mgi_channel/cts_balance.tcl``, ``a25020f``) groups the
sinks of each leaf within 150 um and gives every group whose centre lies more
than 100 um from its driver a ``sg13g2_buf_8`` at that centre, ahead of the
split and the balance, which then set the new leaves' delay with the others::

    Leaf clkbuf_3_5__f_u_regs\/g_shadow\[4\].shadow_clk: 4 sinks 434 um away get a buffer of their own
    Leaf clkbuf_5_30__f_clk_regs: 6 sinks 589 um away get a buffer of their own
    Buffered 80 sink groups far from their leaf

The run (``mgi_channel_route_14``, ECO ``mgi_channel_eco_13``, 6 threads)
started from the placement of release run 2, in a worktree, and ran the
committed tree, route, ECO and routed hold repair. Its sign-off is
``signoff_mgi_channel_15``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_mgi_channel_14`` (clean checkout, ``055afe6``)
     - ``signoff_mgi_channel_15`` (``a25020f``)
   * - clock pins over 150 ps, typical
     - 30, worst 199.9 ps
     - none, worst 64.7 ps
   * - sinks after the tree hook, slow
     - 1.859 to 2.185 ns (release run 2's tree)
     - 1.936 to 2.251 ns
   * - port register skew, slow
     - 0.379 ns
     - 0.333 ns
   * - clock skew, slow (sign-off's figure)
     - 0.545 ns
     - 0.549 ns
   * - setup, slow
     - +0.217 ns
     - +0.242 ns
   * - hold, fast
     - +0.062 ns
     - +0.027 ns
   * - power, virus run, typical
     - 84.6 mW
     - 86.3 mW
   * - cell area
     - 776,766 um2
     - 784,879 um2
   * - IR drop, VDD and VSS
     - 0.073% and 0.096%
     - 0.091% and 0.090%
   * - verdict
     - FAIL on the stale ``slack`` row; ``clocks`` open
     - FAIL on the stale ``slack`` and ``clocks`` rows and on ``record``
       (power 86.3 mW against the recorded 84.3 mW)

With both rows gone from ``signoff/pending`` (``da83376``), the same
layout was signed off again as a whole run with ``--record``, which renewed
the partition's rows of ``runs/signoff.csv`` (``signoff_mgi_channel_16``,
8 threads)::

    SIGNOFF PASS mgi_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

This is the first layout of either level that sign-off passes. It was built
in a worktree from release run 2's placement, not from a clean checkout, so
the design is not yet signed off.

What is still open
------------------

The skew inside the partition is not narrower: 0.549 ns at slow against the
plan's 0.3 ns, and the insertion is 1.97 ns at slow, so the plan's window of
design review C1 is still missed. The buffers add 8,100 um2 and 1.7 mW.
Hold at the fast corner is down to +0.027 ns on sign-off's extraction,
where the routed repair read +0.061 ns on its own. This layout is not from
a clean checkout.
