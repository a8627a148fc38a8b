First placements of the top
===========================

The top was floorplanned from its own synthesized area at 54% of the strip,
which gave a die of 4,458.24 x 1,761.48 um (2.53:1) with a strip of 215.46 um,
four partitions of 1,091.04 x 1,512.00 um in one row, 29.76 um channels and a
26.46 um band. It was placed with scan flops, clock gates, 5% derates and
uncertainty, with ideal clocks, and timed at slow_1p08V_125C. The partitions
were read through views written from the placed partition.

Tool lines
----------

::

    SUMMARY newberg_mgi wns_ns -11.022 tns_ns -617.334 hold_ns -1.434
    u_correction  18913  x 971..2155..3062  y 11..1663..1743
         2    0.181    2.324    1.716    9.126 ^ u_correction/_17245_/Y (sg13g2_a21oi_1)

Diagnosis
---------

The placer had spread the strip's logic into every free row, including the band
under the partitions and the channels between them. A twentieth of the
correction unit sat in the band, 1,600 um from the rest of it, and its wires
ran at over 2 ns of slew.

Fix
---

Hard placement blockages now cover the channels and the band, except a window
of 160 um under each partition's target pins, where the target input buffers
sit. Everything else of the top stays in the strip.

==================  =========  =========
figure              before     after
==================  =========  =========
WNS (ns)            -11.022    -1.487
TNS (ns)            -617.334   -57.668
correction, y (um)  11..1743   1584..1746
==================  =========  =========

Third run, on the next RTL drop
-------------------------------

The top was placed once more on an RTL drop whose correction unit builds each
product from four quarter products and adds them, with the rounding constant,
in the next cycle. The die came out at 4,458.24 x 1,765.26 um with a strip of
219.24 um, at 60.3% of the strip after placement.

::

    SUMMARY newberg_mgi wns_ns -3.361 tns_ns -50.406 hold_ns -1.423
    Startpoint: u_correction/g_diff[1].imaginary_quarter[23]$_DFF_P_
    Endpoint: u_correction/g_diff[1].imaginary_rounded[20]$_DFF_P_
                                     9.929   data arrival time

What remains
------------

- ``u_correction``: the stage from ``g_diff[*].real_quarter`` and
  ``imaginary_quarter`` to ``real_rounded`` and ``imaginary_rounded`` adds four
  shifted 23-bit terms and the rounding constant in 35 bits, about 45 gates in
  one cycle, and misses by up to 3.36 ns. The quarter registers also drive
  0.23 pF each. The sum needs a second stage in the RTL, for instance the two
  pair sums in one cycle and their sum with the rounding in the next. A flow
  target of 0.6 ns on transitions, tried on the second run, made TNS better
  (-46.3 ns) and WNS worse (-1.640 ns), so it was not kept.
- ``jtag_trst_n`` to the negative-edge TAP registers misses by 1.52 ns. The
  input delay of 25 ns counts from the rising edge, and the recovery check is at
  the falling edge 25 ns later, so no layout can meet it. The budget needs a
  decision in the specification.
- Paths into the partitions (``u_ch*/rst_n`` up to -0.75 ns,
  ``u_ch0/mbist_hold``) are not judged yet. The placed partition has no clock
  tree, so its view carries the clock net's unbuffered delay (1.67 ns minimum,
  8.83 ns maximum) as clock insertion. These paths need views of the partition
  after its clock tree.
- Hold is not repaired before the clock tree, and nothing is routed.
