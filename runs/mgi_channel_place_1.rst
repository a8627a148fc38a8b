First placement of the channel partition
========================================

The partition went through floorplan, global placement, repair and detailed
placement on the 1,093.92 x 1,515.78 um outline, with its scan flops, clock
gates, 5% derates and 0.21 ns of setup uncertainty. Clocks are ideal. Timing
was read at slow_1p08V_125C with placement parasitics.

Tool lines
----------

::

    SUMMARY mgi_channel wns_ns -0.429 tns_ns -7.699 hold_ns -0.384
    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_regs/tap_word[20]$_SDFFE_PN0P_
        2.500    2.500 ^ input external delay
        0.372    3.095 ^ place13935/X (sg13g2_buf_4)
        ...     (eleven buffers in series)
                 7.002   data arrival time
                -0.429   slack (VIOLATED)

    FAIL scan_out[0] is not gated by test_mode
    FAIL chain 0 does not reach scan_out[0]
    FAIL 3280 scan flops are on no chain, first apply_stage\[1\]$_SDFF_PN0_

Diagnosis
---------

Every failing endpoint started at ``rst_n``. The port is a synchronous reset
with a 2.5 ns budget, and it drives the reset term of about 3,300 registers
directly, so the buffer tree takes the rest of the cycle. Register-to-register
paths had 0.084 ns to spare.

The floorplan check found the scan chains wrong. Synthesis had built the gate
``scan_in & test_mode`` in front of ``scan_out`` as a NAND and an inverter. The
stitcher walked back from ``scan_out`` through buffers only, took the inverter
for the gate and hung the chain between the NAND and the inverter, so
``scan_out`` followed the last flop in func instead of staying at 0.

Fix
---

- The stitcher now walks back through buffers and inverters to the first cell
  with several inputs, and the check now also fails a scan output that is not
  gated by ``test_mode``.
- ``rst_n`` must be registered at the partition's input and the registered copy
  fanned out. That is an RTL change, and it was passed on rather than made
  here. It is not in yet: the later runs still have ``rst_n`` as their worst
  port path.

======================  ===========  ==========
figure                  before fix   after fix
======================  ===========  ==========
chains traced           0 of 4       4 of 4
flops on chains         0            3,170
``scan_out`` in func    last flop    0
======================  ===========  ==========

The run after the fix was made on a newer RTL, so its timing is not compared
here. It stands in the table of runs. Hold is not repaired before the clock
tree, so its figure is shown but not judged.
