Integration notes
=================

Newberg-MGI is delivered as one hardened block, ``newberg_mgi``, which holds
four placed copies of the hardened channel partition ``mgi_channel``. These
notes list what the chip must provide around it and what it gets from us.

Clocks
------

- ``clk`` is the 140 MHz main clock. Its pin is at the centre of the north
  edge, where the block's tree starts.
- ``axi_clk`` must be ``clk`` divided by two, with its rising edges aligned to
  every second rising edge of ``clk`` at the block's pins. The block times
  the two clocks as one synchronous pair and has no synchronizer between
  them, so a skew between the two pins counts against its paths.
- ``jtag_tck`` is asynchronous to both, at 20 MHz or slower.
- Every port budget counts from the mean clock arrival at the block's
  registers, not from the clock pin. The range/Doppler generator, the DAC
  interface and the host bus must therefore be clocked at that arrival (the
  timing reports give it per corner), or their own budgets must absorb the
  difference. The figure is about 4.4 ns in the plan, so this is a required
  clock arrival at the neighbours, not a detail.

Resets
------

- ``rst_n`` and ``axi_aresetn`` are sampled by their clocks, at assertion
  and at release, so both clocks must run while they are asserted. The
  minimum lengths are 32 ``clk`` cycles and 16 ``axi_clk`` cycles.
- ``jtag_trst_n`` clears the TAP directly and must be released with TMS
  high, as IEEE 1149.1 expects.
- The host must not start an AXI transfer until both resets have ended. A
  transfer accepted before ``rst_n`` is asserted is answered with SLVERR or
  OKAY, never dropped.

Ports and budgets
-----------------

==========  ==========  ======================================================
ports       edge        budget at the block's pins (func)
==========  ==========  ======================================================
``tgt*``    south       2.9 ns input, each group under its partition
``out*``    north       3.6 ns output, 20 fF
``axi_*``   east        6.4 ns input and output against ``axi_clk``
``jtag_*``  east        25 ns, TDO against the falling edge of TCK
scan        east        10 ns in shift only, constant in func
==========  ==========  ======================================================

The outputs have no back-pressure. The DAC interface must take a sample in
every cycle in which ``out_valid`` is 1.

Power
-----

- Five supply taps per rail on TopMetal2 come from the chip grid: three on
  the north edge at 1/6, 1/2 and 5/6 of the width and two on the south edge
  at 1/4 and 3/4, with VDD and VSS side by side.
- The requirement allows a static drop of 2% per rail at 1.25 times the
  power-virus power. Of this, 1.6% at the virus power is left to the block
  (0.5% in the partitions and 1.1% at the top), so the chip grid must keep
  its own drop up to the taps within the remaining 0.4%.

Test
----

- Scan has five chains. Chains 0 to 3 run through the four partitions and
  the top's ``clk`` registers, and chain 4 holds the ``axi_clk`` registers.
  Shift runs at 25 MHz with ``test_mode`` and ``scan_en`` high. On the placed
  netlists the chains are 3,894 to 3,898 registers long (826 or 827 in each
  partition), and chain 4 has 92, so a load takes about 3,900 shift cycles.
- Memory BIST covers all 14 SRAMs and is started through the TAP (the
  MBIST_CTRL instruction). Its result is read through the TAP (MBIST_STAT)
  or over AXI (BIST_STATUS). BIST destroys every table, so the host must
  reload the reflection, fading and scenario tables after it.

Views
-----

The Makefile builds, for each level, the database, GDS, LVS netlist, LEF,
Liberty for the slow, typical and fast corners, the final netlist, SPEF and
SDC. The top's views include the four partitions. Both levels are handed
off as their ECO variant, the routed level repaired on sign-off's
extraction of each corner. Partitions 0 and 1 stand mirrored about the y
axis in the top.

The top carries a diode beside each partition input and each top gate that
a partition drives, because the partition's abstract has no antenna values.
The flow's own ``6_final.v`` leaves these diodes out, as it leaves out fill
and tap cells, while the SPEF names them, so a timing run that pairs the two
loses the parasitics of about 80 nets at the partitions' edges. The hand-off
netlist and the LVS netlist are written from the final database and hold
every cell, and the flat timing checks read netlists written the same way.

A partition's timing view has one arc for each output, taken from its latest
clock path, so a top timed on the views reads hold from the partition
outputs as met where flat timing over both netlists can miss it. The top's
ECO therefore repairs hold with the partitions' delays derated to 0.84 for
early paths. A chip team that times the block on these views should keep
the same allowance, or time it flat.
