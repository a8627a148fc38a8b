Leaf balancing of the partition's clock tree
============================================

The partition's tree missed the plan's skew inside the partition (0.3 ns)
on every layout so far. Sign-off of the ECO layout read 3,307 register
sinks from 1.578 to 2.404 ns and the 8 SRAM clock pins from 1.884 to
2.068 ns at the slow corner, with the clock pin at 0.210 ns. We read the
placed tree of that flow by clock gate before changing it (slow_1p08V_125C,
placement parasitics, propagated clocks, arrival midway between early and
late as in the clock arrival check).

Cause
-----

The tree builder puts the 28 clock gates and the 8 SRAM clock pins on one
tree and the 154 ungated registers on another, builds a subtree below
every gate, and then balances the branches with chains of sg13g2_buf_16
delay buffers of about 0.1 ns each.

- The big gated groups (the monopulse former, the delay line's chain, the
  image, the direct path and the tap's coefficient and tap registers, 225
  to 547 sinks each) set the insertion. Their gates sit three buffers below
  the root, at 0.86 to 1.0 ns, and the subtree under each gate takes another
  0.9 to 1.0 ns: the sg13g2_slgcp_1 itself (0.25 ns with a 0.18 ns output
  slew), five H-tree levels and the leaf.
- Every other branch is padded up to them in whole buffer stages, so the
  small gated groups, the ungated registers and the SRAMs land up to
  0.2 ns late (13 to 15 cells deep, against 8 to 10 for the big groups).
- Inside a big group the leaves sit one level apart, and some branch
  buffers of the H-tree drive registers directly beside the next level's
  buffers. The delay line's chain alone spread over 0.31 ns.
- The ungated registers are late because their tree is padded with about
  ten such buffers to the big groups' estimated latency. On the routed base
  layout the big groups came in up to 0.17 ns earlier than the placement
  estimate (the delay line's chain 1.853 to 1.679 ns on average) and the
  padded branches 0.1 ns later (ungated registers 1.883 to 1.987 ns), so
  the two ends drifted apart. ``u_regs/u_refl_gate``'s 32 registers, whose
  subtree spans 520 um per sink on average, moved by 0.28 ns and were the
  latest sinks (2.349 ns).

A larger cluster diameter (100 um), two levels of sink clustering, or
sg13g2_buf_16 alone left the arrivals within 0.01 ns of the stock tree.
``-no_insertion_delay`` stopped the padding but pushed the big groups one
gate level deeper (1.13 to 2.30 ns). A buffer distance of 300 um took
0.09 ns off the mean and lowered the worst clock-pin slew at typical from
0.195 to 0.178 ns on the placement estimate.

Fix
---

The partition's tree is built with buffers 300 um apart, and its POST_CTS
hook balances the leaves before the usual setup and hold repair:

- every branch buffer that drives sinks beside other clock buffers gets
  an sg13g2_buf_8 leaf for those sinks (73 of them);
- the target is the clock pin's arrival plus the plan's 1.4 ns, or the
  latest leaf less 0.2 ns if that is later (1.827 ns here);
- a delay buffer of the tree builder comes out where the leaves below it
  are more than 0.08 ns late on average (one);
- each leaf more than 0.04 ns early gets up to three cells of each step
  ahead of it, from sg13g2_dlygate4sd3_1 (0.68 ns) through
  sg13g2_dlygate4sd1_1 (0.30 ns) and sg13g2_buf_2 (0.15 ns) to
  sg13g2_buf_8 (0.10 ns), in two rounds (267 cells);
- what remains is taken up by a weaker leaf buffer, kept only if its sinks'
  slew stays under 0.18 ns at slow (103 leaves).

The hook finds every object by query and counts nothing in advance, so it
follows a change in the number of registers behind a gate. Its own lines
in the flow's log::

    Split 73 branch buffers that drove sinks
    Clock sinks 3314 on 612 leaves from 1.562 to 2.028 ns, pin 0.159 ns, target 1.827 ns
    Removed 1 delay buffers of the tree builder, target 1.827 ns
    Clock sinks from 1.651 to 2.028 ns, mean 1.836, after 267 delay cells and 103 weaker leaves
    worst slack max 0.10
    worst slack min 0.10

Results
-------

Arrivals by group on the placed tree, before (the previous flow's
``4_cts.odb``) and after (``make cts-mgi_channel``, commit 2c69707), in ns.
Before, the ungated row also holds the four SRAM pins that are timed as
registers.

.. list-table::
   :header-rows: 1

   * - group
     - sinks
     - slow before
     - slow after
     - fast before
     - fast after
   * - ``u_monopulse/u_gate``
     - 547
     - 1.75 to 1.91
     - 1.77 to 1.87
     - 0.89 to 0.99
     - 0.92 to 0.98
   * - ``u_delay_line/u_chain_gate``
     - 438
     - 1.65 to 1.96
     - 1.76 to 1.94
     - 0.87 to 1.10
     - 0.91 to 1.06
   * - ``u_image/u_gate``
     - 379
     - 1.73 to 1.90
     - 1.82 to 2.01
     - 0.90 to 0.99
     - 0.91 to 1.05
   * - ``u_direct_path/u_gate``
     - 296
     - 1.68 to 1.95
     - 1.79 to 1.85
     - 0.90 to 1.10
     - 0.92 to 1.01
   * - ``g_tap[0].u_tap/u_coef_gate``
     - 295
     - 1.76 to 1.92
     - 1.75 to 1.87
     - 0.91 to 0.99
     - 0.88 to 0.97
   * - ``g_tap[0].u_tap/u_tap_gate``
     - 225
     - 1.72 to 1.88
     - 1.84 to 2.03
     - 0.87 to 0.96
     - 0.90 to 1.04
   * - ``u_regs/u_apply_gate``
     - 156
     - 1.86 to 1.90
     - 1.79 to 1.86
     - 0.95 to 0.98
     - 0.89 to 0.98
   * - ungated registers
     - 154
     - 1.84 to 2.07
     - 1.78 to 1.87
     - 0.86 to 1.02
     - 0.83 to 0.92
   * - ``u_phase_ramp/u_gate``
     - 143
     - 2.00 to 2.04
     - 1.80 to 1.97
     - 1.00 to 1.04
     - 0.85 to 1.03
   * - ``u_image/u_param_gate``
     - 49
     - 1.87 to 1.89
     - 1.80 to 1.83
     - 0.97 to 0.99
     - 0.92 to 0.96
   * - ``u_monopulse/u_param_gate``
     - 48
     - 1.96 to 1.97
     - 1.83 to 1.86
     - 0.99 to 1.00
     - 0.92 to 0.96
   * - ``u_regs/u_table_gate``
     - 42
     - 1.85 to 1.86
     - 1.81 to 1.84
     - 0.94 to 0.95
     - 0.93 to 0.95
   * - ``g_tap[0].u_tap/g_line[0].u_gate``
     - 40
     - 2.00 to 2.02
     - 1.85 to 1.87
     - 0.98 to 1.00
     - 0.92 to 0.94
   * - ``g_tap[0].u_tap/g_line[1].u_gate``
     - 40
     - 2.00 to 2.02
     - 1.84 to 1.86
     - 0.98 to 1.00
     - 0.92 to 0.94
   * - ``g_tap[0].u_tap/g_line[2].u_gate``
     - 40
     - 2.02 to 2.03
     - 1.86 to 1.87
     - 0.99 to 1.00
     - 0.93 to 0.94
   * - ``g_tap[0].u_tap/g_line[3].u_gate``
     - 40
     - 2.01 to 2.02
     - 1.85 to 1.86
     - 0.98 to 1.00
     - 0.93 to 0.94
   * - ``u_delay_ram/u_capture_gate``
     - 32
     - 1.79 to 1.82
     - 1.83 to 1.86
     - 0.88 to 0.92
     - 0.90 to 0.94
   * - ``u_fade_ram/u_capture_gate``
     - 32
     - 2.07 to 2.08
     - 1.85 to 1.87
     - 1.01 to 1.02
     - 0.93 to 0.95
   * - ``u_refl_ram/u_capture_gate``
     - 32
     - 1.86 to 1.88
     - 1.79 to 1.84
     - 0.94 to 0.96
     - 0.92 to 0.94
   * - ``u_regs/g_shadow[0].u_gate``
     - 32
     - 1.93 to 1.97
     - 1.84 to 1.87
     - 0.96 to 0.99
     - 0.94 to 0.97
   * - ``u_regs/g_shadow[1].u_gate``
     - 32
     - 1.94 to 1.99
     - 1.82 to 1.90
     - 0.96 to 1.01
     - 0.92 to 0.99
   * - ``u_regs/g_shadow[2].u_gate``
     - 32
     - 1.79 to 1.81
     - 1.77 to 1.80
     - 0.91 to 0.92
     - 0.90 to 0.92
   * - ``u_regs/g_shadow[3].u_gate``
     - 32
     - 1.90 to 1.93
     - 1.75 to 1.83
     - 0.94 to 0.97
     - 0.89 to 0.92
   * - ``u_regs/g_shadow[4].u_gate``
     - 32
     - 1.72 to 1.78
     - 1.77 to 1.83
     - 0.87 to 0.92
     - 0.87 to 0.93
   * - ``u_regs/u_refl_gate``
     - 32
     - 2.01 to 2.08
     - 1.95 to 2.01
     - 1.00 to 1.05
     - 0.97 to 1.02
   * - ``u_regs/u_response_gate``
     - 32
     - 1.77 to 1.79
     - 1.80 to 1.81
     - 0.91 to 0.93
     - 0.93 to 0.94
   * - ``u_delay_line/u_run_gate``
     - 25
     - 1.97 to 1.98
     - 1.84 to 1.85
     - 1.00 to 1.00
     - 0.91 to 0.92
   * - ``u_input_gate``
     - 24
     - 1.90 to 1.91
     - 1.85 to 1.86
     - 1.00 to 1.01
     - 0.96 to 0.96
   * - SRAM clock pins
     - 8
     - 1.84 to 2.08
     - 1.81 to 1.88
     - 0.92 to 1.03
     - 0.92 to 0.96
   * - ``g_tap[0].u_tap/u_param_gate``
     - 5
     - 1.95 to 1.95
     - 1.82 to 1.82
     - 0.99 to 0.99
     - 0.90 to 0.90
   * - all sinks
     - 3314
     - 1.654 to 2.083
     - 1.750 to 2.028
     - 0.858 to 1.102
     - 0.835 to 1.058
   * - skew, mean insertion after the pin
     - 
     - 0.429, 1.725
     - 0.278, 1.684
     - 0.243, 0.897
     - 0.223, 0.876


The tree meets the plan's skew at both corners on the placement estimate,
but not once routed. We routed it (``make route-mgi_channel
final-mgi_channel``, commit 2c69707, 0 routing and antenna violations, flow
setup slack +0.09 ns) and read the base ``6_final`` views with the flow's
SPEF, against the same views before this change:

.. list-table::
   :header-rows: 1

   * - figure
     - slow before
     - slow after
     - fast before
     - fast after
   * - clock pin arrival
     - 0.199
     - 0.169
     - 0.076
     - 0.066
   * - first and last sink
     - 1.516 to 2.349
     - 1.563 to 2.347
     - 0.693 to 1.051
     - 0.720 to 1.055
   * - skew
     - 0.833
     - 0.784
     - 0.357
     - 0.335
   * - mean insertion after the pin
     - 1.598
     - 1.544
     - 0.746
     - 0.713
   * - worst clock-pin slew
     - 
     - 0.193
     - 0.182
     - 0.155

The partition's own clock arrival check on the new layout gave::

    PLAN partition insertion pin to sinks 1.544 ns (target 1.400 +/- 0.150), earliest 1.394, latest 2.178, skew 0.784 ns (target 0.300)
    FAIL skew 0.784 ns is over 0.70 ns
    PLAN partition insertion pin to sinks 0.713 ns (target 1.400 +/- 0.150), earliest 0.655, latest 0.990, skew 0.335 ns (target 0.300)

Routing moved the groups apart again. The big gated groups came in 0.19 ns
earlier than their placed estimate (the delay line's chain 1.56 to 1.75 ns),
the ungated registers 0.15 ns later (1.83 to 2.02 ns) and
``u_regs/u_refl_gate``'s registers 0.33 ns later (2.27 to 2.35 ns). The
clock wire estimate does not follow the routed layers of long and short
nets alike, so balancing on it leaves the routed skew where it was. The
next step is to balance on the global route's parasitics, or to give the
estimate the routed layers' resistance, and to bring ``u_regs/u_refl_gate``'s
registers together.

Worst paths on the new layout
-----------------------------

Read at slow with the flow's SPEF (not sign-off's extraction or OCV
figures):

- ``u_regs/amplitude`` into ``u_direct_path/u_multiply_im`` meets by
  0.687 ns. Its time goes into the multiplier's depth (about twenty XOR
  and NAND stages at 0.27 to 0.31 ns), one sg13g2_buf_1 fanout buffer that
  drives eight loads (0.42 ns), and a last sg13g2_nor2_2 driving 0.127 pF of
  wire (0.67 ns, 0.82 ns slew), so wire and sizing set its end.
- ``cfg_addr`` into ``u_regs/cfg_rdata`` meets by 0.148 ns.
- Seven of the delay SRAM's A_DIN pins are over 0.5 ns of slew (up to
  0.901 ns). Each is driven by a hold repair's sg13g2_dlygate4sd3_1 or a
  sg13g2_buf_2 placed 60 to 180 um from the macro's bottom-edge pins, so
  the hold cells' weak drive on a long wire sets them.

What was not checked
--------------------

- The plan's insertion of 1.4 +/- 0.15 ns is still missed at the slow
  corner. The latest leaves of the big gated groups arrive 1.87 ns after
  the pin, and delay cells cannot make a leaf earlier. Meeting it needs
  shallower gated subtrees, for example with each gate's registers placed
  closer together, which this tree leaves open.
- At the fast corner every stage is about half as slow, so the same tree
  gives about 0.88 ns of insertion. We read the window at the slow corner,
  where the partition's d is taken, and the skew target at both.
- The routed figures rest on the flow's own extraction, read at both
  corners. The first route of this tree (commit 0b3f8cd) is not used,
  because its split leaf nets had the same names as their buffers and the SPEF
  reader dropped their nodes (STA-1652). The ECO, sign-off's extraction and the sign-off checks (clocks,
  slack, electrical) were not run on this layout, so the port-register skew
  and the clock-pin slew limit at typical are not yet judged.
- The top was not rebuilt on the new partition views.
