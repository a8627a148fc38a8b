Timing repair after placement
=============================

Both levels were placed again after three RTL changes that the first
placements asked for: the partition's reset registered at its pin, the
quarter-wave lookup registered before the quadrant's sign, and the TAP's
instruction and start bit loaded on the rising edge of TCK. Timing was read at
slow_1p08V_125C with placement parasitics, ideal clocks, scan flops, clock
gates, 5% derates and 0.21 ns of setup uncertainty.

Tool lines
----------

::

    SUMMARY mgi_channel wns_ns -0.343 tns_ns -1.696 hold_ns -0.403
    Startpoint: u_phase_ramp/theta[3][0]$_SDFF_PN0_
    Endpoint: u_phase_ramp/cos_7[13]$_SDFF_PN0_

    SUMMARY mgi_channel wns_ns -0.462 tns_ns -7.448 hold_ns -0.405
    Startpoint: u_monopulse/u_el_image_im/product_low[12]$_SDFF_PN0_
    Endpoint: u_monopulse/chout_el_q[5]$_SDFF_PN0_

    [INFO RSZ-0032] Inserted 2967 hold buffers.
    SUMMARY newberg_mgi wns_ns -0.831 tns_ns -1.273 hold_ns 0.001
        u_correction/rebuffer12423/X ... rebuffer12395/X   (29 buffers in series)

    SUMMARY mgi_channel wns_ns 0.000 tns_ns 0.000 hold_ns -0.405
    SUMMARY newberg_mgi wns_ns -0.092 tns_ns -0.145 hold_ns -1.436

Diagnosis
---------

- Once the lookup was split, the worst partition path moved to the elevation
  output, where two products, their halves and the rounding constant meet in
  one carry chain. The same path had +0.23 ns in the placement before, so the
  spread between placements is larger than the margin, and the flow made no
  setup repair before the clock tree.
- The flow's own repair step after placement repairs hold as well. Against
  ideal clocks it put 2,967 hold buffers into the top, strung as chains across
  the gain correction's first stage, which then missed setup by 0.83 ns.

Fix
---

The place stage ends with `flow/common/place_repair.tcl`, which repairs setup
only, legalizes and reconnects the supplies. Hold is left for the repair after
the clock tree, where it can be judged.

==============  ==================  ==================
figure          before              after
==============  ==================  ==================
partition WNS   -0.462 ns           0.000 ns (+0.04)
partition TNS   -7.448 ns           0.000 ns
top WNS         -0.831 ns           -0.092 ns
top TNS         -1.273 ns           -0.145 ns
==============  ==================  ==================

Both levels are now within 5% of the period. Not checked: hold (unrepaired
before the tree, -0.41 ns and -1.44 ns against ideal clocks), the clock tree,
routing, and the paths into the partitions, which the placed partition's view
times with an unbuffered clock net.
