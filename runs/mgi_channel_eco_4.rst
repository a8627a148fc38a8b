Clock leaf balance of the partition on its extraction
=====================================================

The partition's tree hook balances the leaves on the placement estimate,
and the tree of mgi_channel_route_8 read 0.278 ns of skew there but
0.784 ns at slow (0.335 ns fast) once routed, against the plan's 0.3 ns.
We looked for an estimate that follows the routed tree, and then balanced
the leaves again in the ECO, on the extraction of the routed layout.

Why the estimate misses
-----------------------

We read the route_8 layout (``6_final.odb``, commit 2c69707) at slow under
four parasitic sources and compared every sink's arrival with the one from
the flow's SPEF of the same layout. The clock arrival is taken midway
between early and late as in the clock arrival check.

.. list-table::
   :header-rows: 1

   * - source
     - sink error, mean
     - sink error, range
     - skew read
   * - ``estimate_parasitics -placement`` (setRC.tcl clock wire)
     - +0.130
     - -0.342 to +0.241
     - 0.278
   * - placement, ``set_wire_rc -clock -layers {Metal3 Metal4}``
     - +0.052
     - -0.371 to +0.101
     - 0.359
   * - placement, ``set_wire_rc -clock -layers {Metal4 Metal5}``
     - -0.058
     - -0.539 to +0.006
     - 0.316
   * - ``estimate_parasitics -global_routing``
     - +0.102
     - -0.182 to +0.238
     - 0.490
   * - flow SPEF (reference)
     -
     -
     - 0.784

The two ends of the tree miss in opposite directions, so no one wire value
can follow both.

- The 477 clock nets that we matched by name in the DEF (of 1,171) hold
  34.5 mm of wire, 31% of it on Metal2, 46% on Metal3, 14% on Metal4 and
  9% on Metal5. The clock wire of setRC.tcl is
  2.49 ohm/um, close to Metal2, while the trunk runs on Metal3 to Metal5
  at 0.63 to 1.54 ohm/um. The trunk's long nets are therefore read too
  slow, and the big gated groups arrive 0.15 to 0.19 ns earlier routed.
  The double-spacing rule that CTS assumes is taken off before the global
  route, so it plays no part in the routed figures.
- Short leaf nets route up to three times their Steiner length. A leaf
  net of one load estimated at 0.042 pF extracted at 0.092 pF with 943 um
  of wire, and the clock nets' total wire capacitance was 19.9 pF on the
  estimate against 22.7 pF extracted.
- The ``u_regs`` gates are sg13g2_slgcp_1, the only size, and the builder
  put their subtrees' root buffers 200 to 300 um from them.
  ``u_regs/u_refl_gate`` took 0.41 ns on the estimate and 0.69 ns on the
  extraction, and its root buffer 0.31 against 0.41 ns behind that slow
  edge, so its registers came 0.33 ns later than placed.
- The global route's estimate reads every net's guides, which overstate the
  wire (27.3 pF), and it put the spread at 0.49 ns.

Layer values move the mean error towards zero but widen its range, so
attempt A, a better estimate in the tree hook, was dropped. The hook is
unchanged.

Balance in the ECO
------------------

The partition's ECO now sources ``flow/mgi_channel/eco_loads.tcl`` with
sign-off's extraction of each corner loaded. It reuses the tree hook's
procedures, which moved into ``cts_leaves.tcl`` for that. The level repairs
of the ECO now run after its clock fanout and slow clock pin repairs, so
the balance sees every clock buffer that the ECO adds. The target is the
mean arrival of every sink at the slow corner.

- A clock gate whose sinks are more than 0.08 ns late on average and that
  drives buffers only gets an sg13g2_buf_8 beside its output, which takes
  its net over. Gates that drive registers directly are left alone.
- A delay buffer of the tree builder comes out where its leaves are more
  than 0.08 ns late on average, unless its driver would then drive more
  than 8 loads, or its input is the clock port's net. That net would be
  timed on its placement estimate after the removal, which put every sink
  0.11 ns later. The incremental global route is closed around the
  removals, because a removal inside it stopped with GRT-0703, and one
  load of each rejoined net is connected again afterwards, so that the
  reopened route takes the net as changed.
- Each leaf buffer more than 0.04 ns early gets up to three cells of each
  of sg13g2_dlygate4sd3_1, sg13g2_dlygate4sd1_1 and sg13g2_buf_2 ahead of
  its input, each read back at once and taken out again if it overshoots.
  No cell goes on a register's clock pin.

Nets that the balance changes are timed on placement estimates until the
ECO routes them. On the route_8 layout, with the flow's SPEF at both
corners and the ECO's load and clock steps run before it, the balance
logged::

    ECO clock sinks before the leaf balance, slow: 3314 from 1.563 to 2.347 ns, mean 1.709, skew 0.784 ns
    ECO clock sinks after the gate buffers, slow: 3314 from 1.563 to 2.070 ns, mean 1.700, skew 0.507 ns
    ECO removed 3 delay buffers of the tree builder, 2 nets rejoined
    ECO clock sinks after the removals, slow: 3314 from 1.516 to 1.887 ns, mean 1.672, skew 0.371 ns
    ECO inserted 107 delay cells ahead of early leaves
    ECO clock sinks after the leaf balance, slow: 3314 from 1.592 to 1.887 ns, mean 1.692, skew 0.295 ns
    ECO clock sinks after the leaf balance, fast: 3314 from 0.703 to 0.887 ns, mean 0.768, skew 0.184 ns

Rebuilt partition
-----------------

The RTL changed since route_8 (the clock gates' flush input and the
registered ``early_rst_n``), so every stage of the partition was run again
from synthesis (``make final-mgi_channel NUM_CORES=4``) before the ECO. The
hook's own lines on the new placement::

    Clock sinks 3342 on 632 leaves from 1.709 to 2.098 ns, pin 0.163 ns, target 1.898 ns
    Clock sinks from 1.794 to 2.121 ns, mean 1.924, after 210 delay cells and 183 weaker leaves

The rebuilt route (mgi_channel_route_9, 0 routing and antenna violations,
flow setup slack -0.45 ns) came out closer than route_8. With the flow's
SPEF the sinks lay from 1.723 to 2.177 ns at slow (skew 0.454 ns) and
0.788 to 1.043 ns at fast (0.254 ns). The late end is now held by the
small ``u_regs`` gates, ``u_refl_ram``'s capture gate and the ungated
registers (2.02 to 2.14 ns on average), and no longer by one group.

ECO
---

``make eco-mgi_channel NUM_CORES=4`` ran sign-off's extraction of the base
layout (``signoff run signoff/mgi_channel_routed.toml --only parasitics``)
and then the ECO. Make rebuilt no stage before the parasitics. One thread
was kept for reading the base layout beside it, so the ECO ran on four
rather than five. The balance logged, on sign-off's extraction::

    ECO clock sinks before the leaf balance, slow: 3342 from 1.792 to 2.273 ns, mean 1.921, skew 0.481 ns
    ECO clock sinks before the leaf balance, fast: 3342 from 0.755 to 0.992 ns, mean 0.813, skew 0.237 ns
    ECO buffered 8 clock gate outputs
    ECO clock sinks after the gate buffers, slow: 3342 from 1.792 to 2.306 ns, mean 1.922, skew 0.514 ns
    ECO removed 10 delay buffers of the tree builder, 5 nets rejoined
    ECO clock sinks after the removals, slow: 3342 from 1.428 to 2.140 ns, mean 1.888, skew 0.712 ns
    ECO inserted 140 delay cells ahead of early leaves
    ECO clock sinks after the leaf balance, slow: 3342 from 1.745 to 2.140 ns, mean 1.909, skew 0.395 ns
    ECO clock sinks after the leaf balance, fast: 3342 from 0.721 to 0.940 ns, mean 0.808, skew 0.219 ns

On this layout the gate buffers did not pay. The eight gates that they went
on drive their one root buffer 5 to 32 um away here, and the buffer's own delay made their groups
later (the latest sink from 2.273 to 2.306 ns). A gate now gets its buffer
only where its farthest load lies 100 um away or more, as on route_8,
where ``u_regs/u_refl_gate`` drove its root buffer 280 um away. On the
rebuilt layout no gate passes that test, so the eight buffers would not go
in. That change came after this ECO run (commit bb0f12a) and has not yet
been run through the whole ECO. On route_8 it keeps the buffers of
``u_regs/u_refl_gate`` and ``u_regs/g_shadow[0]`` and drops that of
``g_shadow[4]``, and the balance then ends at 0.335 ns at slow and
0.158 ns at fast on the ECO's estimate. The latest sinks (2.140 ns) sit behind ``u_refl_ram``'s capture
gate, whose lateness lies above the gate in the trunk, where no delay
buffer is left to take out.

Its detailed route of the changed nets ended with no marker after five
passes, and its antenna round was still routing when this record was
written, so the ECO's routed arrivals are not given here.

What was not checked
--------------------

- The ECO's log reads ``ECO changed 281 cells and removed the wires of 0
  of 558 touched nets``, where earlier ECOs removed most of them. The
  detailed route then started from 3,058 markers and ended clean, so the
  touched nets were routed again, but why no wire was left to remove was
  not looked into.
- Sign-off's ``clocks``, ``slack`` and ``electrical`` checks were not run
  on the ECO's result, so the port-register skew limit of 0.5 ns and the
  clock-pin slew at typical are not judged.
- With ``ECO_CLOCK_PIN_BUFFERS=0`` the ECO no longer buffers register clock
  pins over 0.16 ns of slew at slow. On the base layout the worst
  clock-pin slew was 0.251 ns at slow (flow SPEF).
- The ECO's balance uses the placement estimate for the nets it changes,
  so its own figures are only an estimate of the routed result.
- The plan's insertion of 1.4 +/- 0.15 ns is still missed at slow
  (1.65 ns on the base layout).
