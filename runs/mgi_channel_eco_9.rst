Partition ECO: clock splits along the longer side, SRAM inputs after the hold repair
======================================================================================

The clean-checkout build's partition (``signoff_mgi_channel_10``, see
``runs/release_1.rst``) missed hold by 0.064 ns at fast on one scan link and
left two slews at the delay SRAM's ``A_DIN``, both from its ECO:

- The ECO split ``clknet_3_7_0_u_regs/g_shadow[0].shadow_clk``, 13 loads
  against the fanout limit of 8, into two groups by x alone. The group of
  ``clock_split16018`` spanned the net's height, and once routed that buffer
  drove 206 fF and put ``g_shadow[0].value[4]``'s clock 0.26 ns late, while
  its scan input comes straight from ``g_shadow[4].value[4]``.
- ``A_DIN[0]`` and ``A_DIN[3]`` were driven by hold delay cells of the ECO
  about 230 um from the pins (0.952 and 0.843 ns against 0.595 ns).

Fixes (``flow/common/eco.tcl``, ``flow/common/sram_pins.tcl``,
``flow/mgi_channel/eco_loads.tcl``):

- A clock net's loads are ordered along the longer side of their box before
  they are split into groups.
- After the repair that follows the hold repair, every SRAM input on a net
  whose pins span more than 150 um, or driven by a delay cell, gets a buffer
  of its own beside the pin (``::eco_sram_pin_span``; the top keeps its own
  call with 250 um before its repair). The procedure is shared with the top.

``mgi_channel_eco_9`` ran the ECO with these fixes on the routed partition of
the clean-checkout build and sign-off's extraction of it, 6 threads, 31
minutes, as a variant beside the build's own ECO. A first attempt of the same
run failed at its end with ``invalid command name "}"``, because its script
was edited while it ran (OpenSTA reads a script one command at a time); the
second ran from a copy that nothing touched. The ECO buffered 233 SRAM
inputs and ended its full route and three antenna rounds with no marker and
no antenna net.

.. list-table::
   :header-rows: 1

   * - ECO's own extraction after the route
     - ``mgi_channel_eco_8`` (clean-checkout build)
     - ``mgi_channel_eco_9``
   * - setup, slow
     - +0.235 ns
     - +0.309 ns
   * - hold, fast
     - -0.064 ns, 3 endpoints
     - -0.013 ns, 1 endpoint
   * - hold at ``g_shadow[0].value[4]``
     - -0.064 ns
     - 0.00 ns
   * - slews over the limit at slow, ``report_check_types`` without derates
     - the two ``A_DIN`` pins in sign-off
     - none

The one hold miss left is another scan link between shadow registers of two
gated groups, ``u_regs/g_shadow[3].value[13]`` at ``SCD``::

    u_regs/g_shadow[3].value[13]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)    0.94    0.93   -0.01 (VIOLATED)

The ECO repairs hold to a margin of 0.1 ns before it routes, and routing
moved these links by up to 0.17 ns. No sign-off run was made of this
layout, which is not a hand-off layout; the fixes are in the next
clean-checkout run.
