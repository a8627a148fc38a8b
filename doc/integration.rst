Integration notes
=================

Newberg-MGI is delivered as one hardened block, ``newberg_mgi``, which holds
four placed copies of the hardened channel partition ``mgi_channel``. These
notes list what the chip must provide around it and what it gets from the block.

The delivered layout is the top ``newberg_mgi_eco_23`` (commit ``8d94609``)
on the partition ``mgi_channel_eco_18`` (commit ``1a4c9ea``), both SIGNOFF
PASS (``signoff_newberg_mgi_17``, ``signoff_mgi_channel_21``). It was built
before the repairs F7 and F8 of the design review, which change the AXI
slave's answer to a transfer cut by the core reset and the sequencer's
stop; see Known limitations for what a chip team sees of them. No top of
the current design has finished, so no database of it exists. Every figure
below names the run that made it. Figures from a run before the delivered
layout (``newberg_mgi_route_11`` and its views ``newberg_mgi_views_11``, the
top's ``newberg_mgi_eco_18``, the partition's ``mgi_channel_route_10`` and ``mgi_channel_eco_5``) say so,
and are to be read again from the release's database and views.

Views
-----

The Makefile builds, for each level, the database, GDS, LVS netlist, LEF,
Liberty for the slow, typical and fast corners, the final netlist, SPEF for
each corner and the SDC of each mode (``make views-LEVEL``, in
``build/views/LEVEL``). The kit's extraction rules are nominal, so
``LEVEL_slow.spef`` and ``LEVEL_fast.spef`` are the extraction with its
capacitance unit set to 1.12 and 0.88 pF, as sign-off reads the corners, and
``LEVEL_typ.spef`` is the extraction itself. ``LEVEL_func.sdc`` and
``LEVEL_shift.sdc`` are the modes' constraints; ``LEVEL.sdc`` is the flow's
own, with the test inputs free. The top's views include the four partitions. Both levels are handed
off as their ECO variant, the routed level repaired on sign-off's
extraction of each corner. Partitions 0 and 1 stand mirrored about the y
axis in the top.

=====================  ================  ==============================
corner                 Liberty view      kit libraries
=====================  ================  ==============================
slow_1p08V_125C        ``*_slow.lib``    cells and SRAMs at 1.08 V, 125 C
typ_1p20V_25C          ``*_typ.lib``     cells and SRAMs at 1.20 V, 25 C
fast_1p32V_m40C        ``*_fast.lib``    1.32 V, cells at -40 C, SRAMs at -55 C
=====================  ================  ==============================

The Liberty views are timing models written by OpenSTA from the routed
block with its SPEF. Each clock pin carries the earliest and latest path of
the block's own tree as ``min_clock_tree_path`` and ``max_clock_tree_path``,
and every other arc counts from the clock edge at the pin. The block must be
timed with propagated clocks. With an ideal clock OpenSTA treats the tree
inside the model as ideal too and takes its insertion off the arcs, so that
``out_valid`` on the slow view leaves 1.09 ns after the clock instead of
5.44 ns. The clock-to-output arcs hold no on-chip variation of their own,
and the chip's derates apply to them as to any cell.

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

``make read-views`` reads the views back as a chip team would. A fresh
OpenROAD session reads only the kit's cell and SRAM libraries and LEF, the
top's LEF and one corner's Liberty view, wraps the block in a netlist of its
own and times it with the block's functional SDC. It fails on a missing
view, a pin that is in only one of LEF and Liberty, a port without a timing
arc or a constrained path, and a negative slack. The views it has read
were written with the views rule's own scripts from ``newberg_mgi_route_11``
and sign-off's extraction of it (``signoff_newberg_mgi_10``): on them all
333 signal pins agree and every corner passes. The views of the delivered
layout have not been read back.

Pins
----

The block has 333 signal pins. The generator inputs sit on the south edge
under their partitions, the DAC outputs and the main clock and reset at the
centre of the north edge, and the host bus, JTAG and scan pins on the east
edge of the strip, the host bus below scenario bank 1 and JTAG and scan
beside it.

========  =========  ======  ================
edge      layer      pins    pitch
========  =========  ======  ================
north     Metal4     99      3.84 um
east      Metal3     134     0.84, 1.26 um
south     Metal4     100     3.84 um
========  =========  ======  ================

The table below is generated by ``make pin-table`` from the routed
database of ``newberg_mgi_eco_18``. Positions are pin centres in um from
the die's lower-left corner, along the edge (x on the north and south edges,
y on the east edge), for the lowest and the highest bit of each bus. A bus
is one row as long as its bits share an edge and a layer. Its pitch is given
as irregular where other pins sit between its bits (``out_az_i`` around
``clk`` and ``rst_n``). The supply pins are the TopMetal2 straps listed
under Power.

.. include:: generated/newberg_mgi_pins.rst

Clocks
------

- ``clk`` is the 140 MHz main clock. Its pin is at the centre of the north
  edge, where the block's tree starts.
- ``axi_clk`` must be ``clk`` divided by two, with its rising edges aligned to
  every second rising edge of ``clk`` at the block's pins. The block times
  the two clocks as one synchronous pair and has no synchronizer between
  them, so a skew between the two pins counts against its paths. The func
  constraints give every path between the two clocks 0.15 ns more
  uncertainty on each side (0.36 ns setup, 0.20 ns hold), so a top that
  meets them tolerates 0.15 ns between the pins, ``axi_clk`` early or late,
  at both corners. ``make clock-pin-skew`` reports the tolerance of a
  finished layout as that amount plus the worst slack of the paths that the
  skew shortens. On ``newberg_mgi_eco_23`` it gives the table below, so the
  chip must keep ``axi_clk`` within 0.253 ns late and 0.245 ns early of
  ``clk`` at the block's pins, both bound at the fast corner.
- ``jtag_tck`` is asynchronous to both, at 20 MHz or slower.

========  ==========================  ==========================
corner    ``axi_clk`` late by up to   ``axi_clk`` early by up to
========  ==========================  ==========================
slow      0.648 ns                    0.733 ns
fast      0.253 ns                    0.245 ns
========  ==========================  ==========================

Every port budget of the block's SDC counts from the mean clock arrival at
the block's registers, not from the clock pin. The range/Doppler generator,
the DAC interface and the host bus must therefore be clocked late by about
the block's own insertion delay. The read-back gives, for each clock and
corner, the window of neighbour clock arrivals (after the clock edge at the
block's pin) in which every port budget of that clock is met. It judges the
ports at the centre of the window, whose half width is the margin left to
the chip's own skew.

The layout itself was timed in the same way (``newberg_mgi_views_11``).
Its windows are narrower at some ends, because the views' input checks are
slightly optimistic and their ``rst_n`` arcs include a test-mode path (see
the limitations). The neighbours must arrive within both, which is the
last column.

=====================  ==============  ==============  ==============
clock, corner          views           layout          both
=====================  ==============  ==============  ==============
``clk``, slow          3.339 to 4.382  3.230 to 4.332  3.339 to 4.332
``clk``, typical       2.002 to 2.787  2.088 to 2.726  2.088 to 2.726
``clk``, fast          1.427 to 1.886  1.492 to 1.847  1.492 to 1.847
``axi_clk``, slow      3.099 to 4.342  3.341 to 4.337  3.341 to 4.337
``axi_clk``, typical   1.950 to 2.663  2.098 to 2.660  2.098 to 2.660
``axi_clk``, fast      1.317 to 1.737  1.419 to 1.736  1.419 to 1.736
``jtag_tck``, slow     0.120 to 1.615  0.260 to 1.481  0.260 to 1.481
``jtag_tck``, typical  0.127 to 0.987  0.202 to 0.910  0.202 to 0.910
``jtag_tck``, fast     0.114 to 0.635  0.162 to 0.588  0.162 to 0.588
=====================  ==============  ==============  ==============

All figures are in ns. The fast corner is the tight one, where ``clk``'s
neighbours have 0.36 ns between the hold of the core reset input and the
hold of the DAC outputs, and the host bus has 0.32 ns. A chip tree that
clocks the generator, the DAC interface and the host bus from one point
must put that point in the windows of both clocks: 3.341 to 4.332 ns at
slow, 2.098 to 2.660 ns at typical and 1.492 to 1.736 ns at fast. The
block's mean register arrival, from which its own SDC counts, lies inside
(``clk`` 3.930 ns at slow and 1.716 ns at fast). The windows follow the
block's tree and will move with its ECO.

Port budgets
------------

The budgets are those of the block's SDC for each mode. Every minimum delay
is 0 ns. Inputs are driven by sg13g2_buf_4, uncertainty is 0.21 ns for setup
and 50 ps for hold, and cells and nets carry 5% on-chip variation.

===============================  ===========  ======================  ======================
ports                            clock        func (7.14 ns)          shift (40 ns)
===============================  ===========  ======================  ======================
``tgt*``, ``rst_n``              ``clk``      2.9 ns input            10 ns input
``out_*``                        ``clk``      3.6 ns output, 20 fF    10 ns output, 20 fF
``axi_*`` inputs                 ``axi_clk``  6.4 ns input            10 ns input
``axi_*`` outputs                ``axi_clk``  6.4 ns output, 10 fF    10 ns output, 10 fF
``jtag_tms/tdi/trst_n``          ``tck``      25 ns input, rising     25 ns input, rising
                                              edge                    edge
``jtag_tdo``, ``jtag_tdo_en``    ``tck``      25 ns output, falling   25 ns output, falling
                                              edge, 10 fF             edge, 10 fF
``test_mode``, ``scan_en``       ``clk``      tied to 0               held at 1, 10 ns input
``scan_in[3:0]``                 ``clk``      no budget               10 ns input
``scan_in[4]``                   ``axi_clk``  no budget               10 ns input
``scan_out[3:0]``                ``clk``      0 in func               10 ns output, 10 fF
``scan_out[4]``                  ``axi_clk``  0 in func               10 ns output, 10 fF
===============================  ===========  ======================  ======================

``axi_clk`` runs at 14.28 ns in func and with ``clk`` at 40 ns in shift, and
``tck`` at 50 ns in both. ``test_mode`` and ``scan_en`` must be tied to 0 in
functional operation. The SDC then holds them constant, so the scan inputs
reach no functional path and ``scan_out`` stays 0. The SDC gives the scan
ports 0.5 ns delays in func only so that they have a clock.

The read-back at the centre of each window gives these slacks (views of
``newberg_mgi_route_11``). The view's figure is the worst setup and hold
time of the group's inputs, or the range of its clock-to-output at its load.

========================  ===============================  ==========  ==========  ==========
group                     view, slow                       setup,      hold,       hold,
                                                           slow        slow        fast
========================  ===============================  ==========  ==========  ==========
``tgt*`` (100)            setup -0.949 ns, hold 2.859 ns   1.212 ns    0.844 ns    0.230 ns
``rst_n``                 setup -0.368 ns, hold 2.916 ns   0.521 ns    0.803 ns    0.234 ns
``out_*`` (97)            output 4.482 to 6.669 ns         0.521 ns    0.571 ns    0.230 ns
``axi_*`` inputs (74)     setup 1.173 ns, hold 3.053 ns    2.768 ns    0.622 ns    0.210 ns
``axi_*`` outputs (41)    output 4.392 to 5.508 ns         5.882 ns    0.622 ns    0.210 ns
JTAG inputs (3)           setup 1.713 ns, hold 0.129 ns    22.356 ns   0.747 ns    0.260 ns
JTAG outputs (2)          output 1.665 to 1.861 ns         23.796 ns   0.747 ns    0.260 ns
========================  ===============================  ==========  ==========  ==========

The outputs have no back-pressure. The DAC interface must take a sample in
every cycle in which ``out_valid`` is 1.

Resets
------

Each reset serves one domain. ``rst_n`` and ``axi_aresetn`` are sampled by
their clocks through a two-stage synchronizer, at assertion and at release,
so both clocks must run while they are asserted. The minimum lengths are
those of the specification (section Resets), and the four-state reset
simulation runs every reset at exactly that length.

=================  ===========  ==========================================  =============
reset              domain       path from the pin                           minimum
=================  ===========  ==========================================  =============
``rst_n``          ``clk``      synchronizer, two more stages to the top's  32 ``clk``
                                registers, one register at each             cycles
                                partition's pin
``axi_aresetn``    ``axi_clk``  synchronizer to the AXI slave               16 ``axi_clk``
                                                                            cycles
``jtag_trst_n``    ``tck``      none, clears the TAP at once                100 ns
=================  ===========  ==========================================  =============

The chip is expected to start the block as follows:

- run ``clk`` and ``axi_clk``, and hold ``test_mode`` and ``scan_en`` at 0;
- assert ``rst_n`` and ``axi_aresetn`` together for at least 32 ``clk``
  cycles (16 ``axi_clk`` cycles are the same time), then release both;
- assert ``jtag_trst_n`` for at least 100 ns with at least one falling edge
  of TCK in that time, and release it with TMS high, as IEEE 1149.1
  expects;
- load the reflection, fading and scenario tables over AXI, then write
  ``COMMAND.APPLY``.

The AXI ready outputs stay low from the first ``axi_clk`` edge at which the
slave sees the core reset until the reset has passed the last stage. A
transfer offered in the first cycle after release simply waits for its
ready and is then served normally. A transfer accepted before ``rst_n`` is
asserted is answered with SLVERR or OKAY, never dropped. TDO and
``jtag_tdo_en`` change only on falling edges of TCK, so after power-up with
TCK stopped ``jtag_tdo_en`` is undefined until the first falling edge.

A reset of one domain alone is allowed in mid-traffic. ``axi_aresetn`` drops
any response the slave owes, ``rst_n`` refuses new transfers and answers
those under way, and ``jtag_trst_n`` leaves a running BIST going, with its
result still readable afterwards. The interface specification gives the
exact outcomes.

Power
-----

The supply pins are the top's TopMetal2 straps, 16 um wide on a 51.19 um
pitch, running east-west across the die from x = 2.40 um to 4,459.68 um.
VSS is the outermost strap on both edges. The chip grid connects to the
block at five taps per rail, three on the north edge at 1/6, 1/2 and 5/6 of
the width and two on the south edge at 1/4 and 3/4, with VSS 30 um east of
VDD. At each tap a 16 um stub of each rail runs to the die edge and is a pin
of that rail, so a chip line reaches both rails from outside the die. The
VDD stub runs from the inner VDD strap through a 26 um gap in the outer VSS
strap, 5 um from the strap ends on either side. The VSS stub runs from the
outer strap to the edge, 14 um east of the VDD stub. Under each gap a
TopMetal1 bridge with TopVia2 arrays at both ends joins the two parts of the
VSS strap. Sign-off's IR analysis feeds each rail at its stubs, 5 um inside
the die edge. ``make supply-taps`` prints these points from the floorplan,
compares them with the sign-off configuration and fails where a rail's
shape at a tap stops short of the die edge.

======  ======  ========================================  ==========  ==================================
rail    edge    x (um)                                    y (um)      stub at the edge (um)
======  ======  ========================================  ==========  ==================================
VDD     north   743.68, 2,231.04, 3,718.40                1,764.04    x +/- 8, y 1,717.05 to 1,769.04
VSS     north   773.68, 2,261.04, 3,748.40                1,764.04    x +/- 8, y 1,744.24 to 1,769.04
VDD     south   1,115.52, 3,346.56                        5.00        x +/- 8, y 0 to 43.78
VSS     south   1,145.52, 3,376.56                        5.00        x +/- 8, y 0 to 19.78
======  ======  ========================================  ==========  ==================================

The kit's layout rules (SG13G2 Layout Rules, section 5.25, TopMetal2) ask
for 2 um between TopMetal2 lines (TM2.b), and for 5 um where one of them is
wider than 5 um and they run side by side for more than 50 um (TM2.bR).
Every strap of the block is 16 um wide, which gives these limits at the
boundary:

- south edge: the VSS strap lies 3.78 um inside the die, so a chip
  TopMetal2 line wider than 5 um that runs along the edge for more than
  50 um must stay 1.22 um outside the die;
- north edge: the outermost strap lies 8.80 um inside, so lines can abut
  the edge;
- the stubs of both rails reach the die edge, so a chip line of another
  net that passes the end of a stub keeps 2 um from it (TM2.b, the stub end
  is 16 um long), and the chip lines that meet a VDD stub and the VSS stub
  beside it keep 5 um apart where they run side by side for more than 50 um
  (TM2.bR), which the 14 um between the stubs allows;
- east and west edges: the straps end 2.40 um inside, and a strap end is
  only 16 um long, so TM2.b alone applies and is met.

The block's LEF blocks TopMetal2 over the whole die, so the chip routes none
across it. Inside the block ``make check-topmetal2`` found no TM2.bR
violation on the GDS of ``newberg_mgi_eco_23``, and sign-off's DRC found
no marker (``signoff_newberg_mgi_17``).

The requirement allows a static drop of 2% per rail at 1.25 times the
power-virus power. Of this, 1.6% at the virus power is left to the block
(0.5% in the partitions and 1.1% at the top). These shares use the whole
2% at 1.25 times the virus power. Fed at the taps above, sign-off measured
VDD 0.97% (11.7 mV) and VSS 0.95% (11.4 mV) at the top of
``newberg_mgi_eco_23`` (``signoff_newberg_mgi_17``), and VDD 0.073% and VSS
0.096% in the partition (``signoff_mgi_channel_21``).

Scan
----

Scan has five chains. In the shift mode ``test_mode`` and ``scan_en`` are 1
and ``clk`` and ``axi_clk`` run together at 25 MHz on the same edges. The
reset synchronizers are bypassed in test mode, so ``rst_n`` and
``axi_aresetn`` act directly and must be held high while shifting. The TAP
is not scanned and is held in reset (``jtag_trst_n`` low). The first stage
of every synchronizer is left out of the chains.

Chains 0 to 3 enter at ``scan_in[n]``, pass through chain ``n`` of
``u_ch0``, ``u_ch1``, ``u_ch2`` and ``u_ch3`` in that order and then through
the top's ``clk`` registers, which are ordered in row bands from the north
edge. Chain 4 holds the top's ``axi_clk`` registers alone. The lengths below
are traced from the netlist of ``newberg_mgi_route_11`` with the partition
of ``mgi_channel_route_10`` by ``make check-scan-newberg_mgi``, whose shift
simulation then passed a pattern through every chain (Icarus, 52 minutes).

=======  =========  ============================================
chain    flops      order
=======  =========  ============================================
0, 2     3,961      4 x 833 in the partitions, 629 at the top
1, 3     3,965      4 x 834 in the partitions, 629 at the top
4        92         ``axi_clk`` registers of the top
=======  =========  ============================================

A load therefore takes 3,965 shift cycles (158.6 us at 25 MHz). The
capture cycle runs with ``test_mode`` at 1 and ``scan_en`` at 0.
The hand-off of the previous top ECO (``newberg_mgi_eco_5``) had chains of
3,894 and 3,898 flops and passed the same shift simulation.

Memory BIST
-----------

BIST tests all 14 SRAMs in parallel with March C- on a solid and a
checkerboard background, and runs on ``clk`` in functional mode. It is
controlled through the TAP, whose instruction register is 4 bits long.

===========  ======  =========  ==================================================
instruction  code    DR length  data register
===========  ======  =========  ==================================================
IDCODE       0b0001  32         0x14D4714B, selected after reset
MBIST_CTRL   0b1000  1          start: Update-DR with 1 starts BIST once
MBIST_STAT   0b1001  16         [0] done, [1] pass, [15:2] fail flags 0 to 13
BYPASS       0b1111  1          every other code selects it too
===========  ======  =========  ==================================================

The fail flags are numbered 3 x channel + 0 for the delay line, + 1 for the
fading table and + 2 for the reflection table, and 12 and 13 for scenario
banks 0 and 1. The procedure that the netlist bench runs is:

- reset the block as above and take the TAP to Run-Test/Idle;
- shift MBIST_CTRL into the instruction register (Capture-IR reads 0b0001);
- shift a 1 into the 1-bit data register, which starts BIST at Update-DR;
- shift a 0 into it, which reads back the 1 and clears the start bit,
  because BIST starts on a rising edge of that bit as seen by ``clk``;
- shift MBIST_STAT into the instruction register and read the 16-bit data
  register until bit 0 (done) is 1.

The march is ten accesses a word on each of two backgrounds, 5,120 cycles
for a 256-word SRAM, plus the start synchronizer, one cycle each to enable
and to settle, and 8 cycles of drain, within the 5,200 cycles of ``clk``
that the specification allows. The bench first reads done 5,386 ``clk``
cycles after its Update-DR, on the netlists of ``newberg_mgi_route_11`` and
the partition's ECO ``mgi_channel_eco_5`` (``make check-netlist-bist``).
That count also holds the TAP's shifts after the start, the done flag's
synchronizer on TCK and up to one interval between polls of MBIST_STAT
(21 TCK cycles at 20 MHz). A tester that waits instead of polling should
allow at least 5,400 cycles of ``clk``.

A pass reads MBIST_STAT = 0x0003. A failing SRAM sets its flag and clears
the pass bit. With one read data bit stuck in the two-port delay line model,
all four delay lines fail and the register reads 0x0925 (flags 0, 3, 6 and
9). The same status is in the ``BIST_STATUS`` register over AXI ([13:0] fail
flags, [16] done, [17] busy), which then reads 0x00010249. Starting BIST
stops the sequencer and holds the channels, whose outputs go invalid. BIST
destroys every table, so the host must reload the reflection, fading and
scenario tables after it.

Known limitations
-----------------

Each miss stands in the pending list under the key given here. These notes
describe ``newberg_mgi_eco_23`` on ``mgi_channel_eco_18``, which is SIGNOFF
PASS (``signoff_newberg_mgi_17``, ``signoff_mgi_channel_21``).

- The delivered layout lacks the repairs F7 and F8 of the design review. A
  table, fading-table or scenario-bank write that ``rst_n`` alone cuts
  after the block has accepted it can be answered SLVERR and still land in
  the table, so after a core reset in the middle of host traffic the host
  must read back or rewrite the tables it was loading. One ``STATUS`` read
  can show the sequencer stopped with a swap still pending (bit 0 at 0 with
  bit 2 at 1, such as 0x00000204) before the swap takes effect one cycle
  later, so a host that polls bit 0 for the stop must read ``STATUS`` again
  until bit 2 is 0 before it loads the idle bank.
- Flat core-clock skew is 0.740 ns at slow against 0.7 ns
  (``flat_clock_skew``), 0.624 ns of it inside the partitions; 0.347 ns at
  fast, insertion 4.703 ns at slow. The neighbour clock windows under
  Clocks are from ``newberg_mgi_views_11`` and were not measured again on
  the delivered layout.
- The views' setup and hold checks of the inputs are up to 0.42 ns
  optimistic on setup and 0.24 ns on hold against the layout they were
  written from (``axi_*`` inputs at slow, ``newberg_mgi_views_11``). The
  views hold both modes, so ``rst_n`` keeps its path through the test-mode
  bypass of its synchronizer, and its setup from the views is 2.17 ns
  pessimistic in func. The clock-to-output arcs agree within 0.11 ns.
- The Liberty views write the supply pins VDD and VSS as plain inputs
  without ``pg_pin`` groups. A tool that checks supply connections from
  Liberty must take them from the LEF.
- No SDC times the capture cycle of scan (``test_mode`` 1, ``scan_en`` 0).
  Its functional paths are met at 7.14 ns in func, but paths that only test
  mode opens, such as ``rst_n`` through the bypass of its synchronizer into
  the next register, are timed in no mode.
