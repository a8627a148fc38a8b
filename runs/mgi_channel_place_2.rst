Placement of the channel partition on the second RTL drop
=========================================================

The partition was placed again after the chain fix, first on an RTL drop whose
monopulse former added the elevation products in the same cycle as it formed
them, and then on the drop that splits them. The outline followed the area both
times (1,087.20 x 1,504.44 um, then 1,091.04 x 1,512.00 um). Timing was read at
slow_1p08V_125C with placement parasitics and ideal clocks.

Tool lines
----------

::

    SUMMARY mgi_channel wns_ns -1.101 tns_ns -18.878 hold_ns -0.420
    Startpoint: u_monopulse/slope_el_direct_10[6]$_SDFFE_PN0P_
    Endpoint: u_monopulse/el_re_low[26]$_SDFF_PN0_
                                    -1.101   slack (VIOLATED)

    SUMMARY mgi_channel wns_ns -0.287 tns_ns -0.701 hold_ns -0.413
    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_phase_ramp/cos_plus_sin_8[10]$_SDFF_PN0_
                                    -0.287   slack (VIOLATED)
    Startpoint: u_phase_ramp/theta[3][3]$_SDFF_PN0_
    Endpoint: u_phase_ramp/sin_7[14]$_SDFF_PN0_
                                    -0.178   slack (VIOLATED)

Diagnosis
---------

- On the first drop, a 16 by 8 product and the carry into its sum ran through
  one cycle of ``u_monopulse`` (about 40 gates).
- On the second drop the partition is within 5% of the period. Its worst port
  path is still the ``rst_n`` fanout to about 3,200 registers. Its worst register
  path is the sine table lookup in ``u_phase_ramp``, from the quadrant and index
  bits of ``theta`` through the table and the sign into ``sin_7``.

==================  ==========  ==========
figure              first drop  second drop
==================  ==========  ==========
WNS (ns)            -1.101      -0.287
TNS (ns)            -18.878     -0.701
utilization         56.7%       55.3%
==================  ==========  ==========

Not yet checked: the clock tree and its skew, hold repair, routing. After the
tree the port paths also carry the partition's insertion, so ``rst_n`` must be
registered at the partition's input before the partition is routed.
