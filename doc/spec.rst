Newberg-MGI specification
=========================

Newberg-MGI adds specular multipath and glint to four radar targets. It sits
between the range/Doppler generator and the DAC interface of the radar test
set. Each of the four channels takes one target stream and builds a direct
scatterer, a specular image behind a programmed delay and diffuse taps behind
the image. A monopulse former turns them into sum, azimuth-difference and
elevation-difference contributions. The top sums the four channels
coherently, corrects the receiver imbalance on both difference outputs and
drives three 16-bit I/Q streams. Every stream moves one sample per cycle at
140 MHz.

The block is built in IHP SG13G2 as two levels. The channel partition
``mgi_channel`` is hardened once and placed four times (``u_ch0`` to
``u_ch3``). The top ``newberg_mgi`` holds the adder trees, the imbalance
correction, the scenario sequencer with its two SRAM banks, the AXI4-Lite
slave, the memory BIST controller and the JTAG TAP.

Ports, registers and the address map are in the interface specification.
This document gives the function, the timing of every stream, the resets, the
modes and the physical plan.

Numbers and notation
--------------------

All samples are two's-complement integers. ``x >>> k`` is an arithmetic
shift right by ``k`` bits, which rounds towards minus infinity.
``sat16(v)`` clamps ``v`` to the range -32768 to 32767. A complex value
``a`` has parts ``a.i`` and ``a.q``, and a product of two complex values is
the usual one, ``(a.i*b.i - a.q*b.q, a.i*b.q + a.q*b.i)``, computed exactly
before any shift. A real coefficient scales both parts.

=================  ========  ===============================================
quantity           format    meaning
=================  ========  ===============================================
target I, Q        12 bits   input sample, integer
amplitude          Q1.15     direct scatterer amplitude, signed
reflection         Q1.15     complex reflection coefficient, both parts
fading entry       Q1.15     complex fading table entry, both parts
sine, cosine       Q1.15     phase ramp rotation
slopes             Q2.14     azimuth and elevation slopes, real
gain correction    Q2.14     complex, on each difference output
phase rate         32 bits   phase step per cycle, unsigned, 2^32 = one turn
fade rate          16 bits   table entries per cycle times 2^16, unsigned
=================  ========  ===============================================

Time base
---------

Every stream is indexed by the cycle ``n`` in which a target sample is
present at the channel's input ports (the input time). The channel output
for input time ``n`` appears at the partition's ``chout_*`` ports in cycle
``n + 12``, and at the top's ``out_*`` ports in cycle ``n + 20``. The latency
is the same in every channel, so the coherent sum lines up. The image and
the taps add their programmed delays to this, as defined below. The
requirement of at most 24 cycles beyond the image delay is met with 4 cycles
to spare.

Channel function
----------------

Input
~~~~~

``x(n)`` is the target sample ``(tgt_i, tgt_q)`` when ``tgt_valid`` is 1 and
zero otherwise. ``xv(n)`` is ``tgt_valid``.

Parameters
~~~~~~~~~~

Every channel parameter has a shadow copy, written over the configuration
bus, and an active copy, which the datapath uses. The apply strobe copies all
shadow parameters of all four channels and the top's gain correction to the
active copies at once. The active value for input time ``n`` is the one
copied by the last apply strobe in or before cycle ``n``. A whole scenario
step therefore takes effect on one input sample in every channel, and every
later stage sees the parameters that travelled with that sample. Two apply
strobes are always at least 16 cycles apart. The sequencer's are at least
256 apart, and the AXI slave holds back the response to a host apply until
16 cycles have passed since the previous one.

==============  ========================================================
parameter       use
==============  ========================================================
``D``           image delay, 0 to 254 (255 is clamped to 254 when applied)
``A``           direct amplitude
``rho``         reflection coefficient, read from the reflection table
``R``           phase rate
``k_az``        azimuth slope
``k_eld``       elevation slope of the direct scatterer
``k_eli``       elevation slope of the image and the taps
``o_t``         offset of tap ``t`` behind the image, 1 to 16
``e_t``         enable of tap ``t``
``r_t``         fade rate of tap ``t``, 0 to 0x4000 (larger values are
                clamped to 0x4000 when applied)
==============  ========================================================

``t`` runs over the diffuse taps, 0 to ``DIFFUSE_TAPS - 1``.

The reflection coefficient is read from the reflection table when the
grazing angle is written into the shadow parameters, and is held in the
shadow copy from then on. A later write of the table entry does not change
it until the angle is written again.

Direct scatterer
~~~~~~~~~~~~~~~~

``d(n) = (x(n) * A) >>> 12``, on each part. It is valid when ``xv(n)`` is 1
and zero otherwise. The result has 16 bits.

Delay line
~~~~~~~~~~

The delay line is the two-port SRAM. It holds the last 256 input samples with
their valid bits. The line runs at input time ``n`` when a valid target sample
arrived in one of the cycles ``n - 256`` to ``n``, and is stopped otherwise. A
run starts with the first valid sample after a stop, at input time ``s``.
While the line runs, every cycle writes one word (``valid``, I, Q), with
zeros when there is no target. A stopped line neither writes nor reads.

The image word for input time ``n`` is

``y(n) = x(n - D)``, valid when ``xv(n - D)`` is 1 and ``n - D >= s``,

where ``s`` is the start of the run that contains ``n``. A stopped line gives
no valid word. The condition on ``s`` means that a word written before the
current run began, whether after reset, after BIST or before an idle gap, is
never played. In the hardware a fill counter, cleared when the line stops,
masks each word as it is read, so the condition is applied at the read and
travels with the word.

Because the read for delay ``D`` addresses the word written ``D + 1`` cycles
earlier, a read never meets the write of the same address in the same cycle.
A delay of 255 would do exactly that, hence the clamp.

The specular image
~~~~~~~~~~~~~~~~~~

``u(n) = (y(n) * rho) >>> 12`` (18 bits), then

``v(n) = (u(n) * w(n)) >>> 15`` (18 bits), with ``w(n) = (cos, sin)`` of the
phase ramp. ``v(n)`` is valid when ``y(n)`` is valid.

The phase ramp is a 32-bit accumulator ``P``. ``P(n) = P(n - 1) + R(n)``
modulo 2^32, where ``R(n)`` is the active phase rate for input time ``n``.
``P`` steps in every cycle, whether or not a target is present. It is cleared
by reset and restarts at zero on a restart (below). The rotation uses the top
ten bits ``theta = P(n)[31:22]``, split into a quadrant ``q = theta[9:8]`` and
an index ``k = theta[7:0]``. The quarter-wave table is

``Q[k] = round(32767 * sin(2 * pi * (k + 0.5) / 1024))``, ``k`` = 0 to 255,

and the rotation is

==========  ===============  ===============
``q``       ``sin``          ``cos``
==========  ===============  ===============
0           ``Q[k]``         ``Q[255 - k]``
1           ``Q[255 - k]``   ``-Q[k]``
2           ``-Q[k]``        ``-Q[255 - k]``
3           ``-Q[255 - k]``  ``Q[k]``
==========  ===============  ===============

Diffuse taps
~~~~~~~~~~~~

The image words pass through a chain of 16 registers. Tap ``t`` takes the
word ``y(n - o_t)`` and scales it by its fading coefficient:

``z_t(n) = (y(n - o_t) * c_t(n)) >>> 12`` (18 bits), valid when ``e_t`` is 1
and ``y(n - o_t)`` is valid.

Each tap has a 24-bit fade accumulator ``F_t`` (8-bit table index, 16-bit
fraction) with ``F_t(n) = F_t(n - 1) + r_t(n)`` modulo 2^24. Like ``P`` it
steps in every cycle, is cleared by reset and restarts at zero on a restart.
With ``i = F_t(n)[23:16]``, ``f = F_t(n)[15:0]`` and the fading table ``T``,
each part of the coefficient is

``c_t(n) = T[i] + (((T[i + 1] - T[i]) * f) >>> 16)``,

with ``i + 1`` taken modulo 256. All taps of a channel share its fading
table, so a tap's sequence is set by its rate and by where the table is
entered.

The fading table is read in a fixed frame of four cycles: slot 0 serves tap
0, slot 1 serves tap 1 and slots 2 and 3 serve host accesses. Each tap keeps
four table entries in registers, indexed by the two low bits of the entry
number, and fetches eight cycles ahead of its accumulator. The rate limit of
a quarter of an entry per cycle means that the index moves at most once in
four cycles, so one read per frame keeps the four entries ahead of the
interpolation. The channel also keeps a copy of entries 0 to 3, which is
written together with the table. A restart loads this copy into every tap,
so the fetch serves the running accumulator while the restart is armed.

The formula above holds exactly at every input time, except around a
change of the fade rate or a write of the fading table. A change of the fade
rate leaves the coefficient unspecified for the input times ``n`` to
``n + 15`` of an apply in cycle ``n`` that changes it. A fading-table write
leaves the coefficients unspecified for input times from 12 cycles before
its ``cfg_sel`` to 16 cycles after its ``cfg_ack`` (at the AXI port, from 24
cycles before the write is accepted to 16 cycles after its response). Host
software therefore programs fade rates and tables while the channel is idle.

Restart
~~~~~~~

A host apply with the restart flag arms the channel's restart. The first
valid target sample after that, at input time ``n0``, restarts ``P`` and every
``F_t``: ``P(n0) = 0`` and ``F_t(n0) = 0``, and the accumulators step from
there. A valid sample in the cycle of the arming apply is ``n0``. Reset
leaves the restart armed. The sequencer's applies never restart,
so the phase ramp and the fading run on continuously through a scenario.

Monopulse former
~~~~~~~~~~~~~~~~

Each scatterer is masked by its own valid (an invalid one counts as zero).
With ``m(n) = v(n) + sum over t of z_t(n)``:

=================  ==========================================================
output             value for input time ``n``
=================  ==========================================================
``chout_sum``      ``sat16(d + m)``
``chout_az``       ``sat16(((d + m) * k_az + 2^13) >>> 14)``
``chout_el``       ``sat16((d * k_eld + m * k_eli + 2^13) >>> 14)``
``chout_valid``    1 when any of the direct, image or enabled tap words is valid
=================  ==========================================================

Each part is computed on its own. When ``chout_valid`` is 0 every output
part is zero. Separate elevation slopes on the direct and on the reflected
return are what produce the glint.

Top function
------------

The top adds the three outputs of the four channels, each part on its own,
in 18 bits. With the sums ``S``, ``AZ`` and ``EL`` for input time ``n``:

=================  ==========================================================
output             value in cycle ``n + 20``
=================  ==========================================================
``out_sum``        ``sat16(S)``
``out_az``         ``sat16((AZ * G_az + 2^13) >>> 14)``, complex product
``out_el``         ``sat16((EL * G_el + 2^13) >>> 14)``, complex product
``out_valid``      1 when any channel output is valid
=================  ==========================================================

``G_az`` and ``G_el`` are the complex gain and phase corrections (Q2.14). The
sum output is delayed to match the difference outputs. All data outputs are
zero when ``out_valid`` is 0. Throughput is one sample per cycle on all four
inputs and all three outputs, with no stall.

Scenario playback
-----------------

The scenario table holds geometry steps in two 256x64 SRAM banks used
ping-pong. Each 64-bit word serves one channel in one step, so a bank holds
up to 64 steps of four words (word address ``4 * step + channel``). The word
carries ``D``, the grazing angle, ``A`` and ``R`` (the interface
specification gives the bit fields).

When the sequencer runs, it makes an update every ``UPDATE_PERIOD`` cycles.
At an update it reads the four words of the current step from the active
bank, writes each into its channel's shadow parameters over the configuration
bus, waits for every write to be acknowledged and then sends one apply
strobe, which reaches all four channels in the same cycle. The apply follows
59 to 62 cycles after the update falls due, later by a host access under
way. The step number
then advances, and wraps to 0 after ``SEQ_LENGTH`` steps. A bank swap
requested by the host takes effect at the next update, which then plays step
0 of the other bank. While the sequencer runs, the host can write only the
idle bank. A write to the active bank is refused (SLVERR). Reset and BIST
leave the sequencer stopped, and both banks can be written while it is
stopped.

The configuration bus carries one access at a time. The sequencer has
priority over the host at the bus, and a host access that is under way when
an update falls due is completed first. The angle write is acknowledged only
when the reflection coefficient is in the shadow copy, so the apply that
follows can never copy the previous step's coefficient.

Memory BIST
-----------

The BIST controller tests all 14 SRAMs in parallel with a March C- algorithm,
``up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)``, first on a
solid background (0 is all zeros) and then on a checkerboard (0 is
0x5555... at even addresses and 0xAAAA... at odd ones). The two-port delay
line is written through port A and read through port B. A collar beside each
SRAM compares the read data two cycles after the read and keeps a sticky fail
flag. The test takes at most 5,200 cycles of ``clk`` and runs in functional mode.

BIST is started through the TAP and its status is read through the TAP or
over AXI. Starting it stops the sequencer and holds the channels, whose
delay lines stop at once. Target samples are dropped from then on, and the
outputs are invalid once the pipeline has emptied. Samples that arrive in
the last two cycles before the hold may lose their image and taps, because
their reads fall under it. From the hold on no image word is read. Taps of
image words already in the tap chain come out for up to 16 more input times
with unspecified values, and the outputs are invalid after that. An update
under way when BIST starts is cut short: shadow writes already made stay,
and no apply follows. Every SRAM port's
memory enable (MEN and BIST_MEN) is held low for one cycle before
``*_BIST_EN`` rises and for one cycle after it falls, as the SRAM datasheets
require. BIST destroys the contents of all tables, and the host reloads them
afterwards. The delay lines restart with empty fill counters.

Resets
------

=================  ===========  =====================================  ============
reset              domain       effect                                 minimum
=================  ===========  =====================================  ============
``rst_n``          ``clk``      channels, top datapath, registers,     32 cycles
                                sequencer, BIST controller             of ``clk``
``axi_aresetn``    ``axi_clk``  AXI4-Lite slave                        16 cycles of
                                                                       ``axi_clk``
``jtag_trst_n``    ``tck``      TAP (to Test-Logic-Reset, IDCODE)      100 ns
=================  ===========  =====================================  ============

``rst_n`` and ``axi_aresetn`` are sampled by their clocks through two-stage
synchronizers, both at assertion and at release. The core reset reaches all
four partitions after the same number of register stages, so all channels
leave reset in the same cycle. Inside the partitions it is a synchronous
reset, and every datapath clock gate is open while it is asserted, so that
every pipeline register is cleared (32 cycles covers the 20-stage pipeline,
the synchronizers and the bus stages). SRAM contents are not changed by any
reset.

``out_valid`` is 0 from the sixth cycle with ``rst_n`` low, and target
samples are taken from the sixth cycle with ``rst_n`` high. No AXI ready
output rises at an ``axi_clk`` edge that ends the third or a later cycle with
``rst_n`` low, and the first edge at which one can rise again ends the fifth
cycle with ``rst_n`` high or a later one.

A clock gate never takes the reset into its enable directly. Each gate
registers the reset stage ahead of the one its registers use (``rst_n`` at
the partition pin, ``core_stage_n`` at the top) in a flop beside the gate,
and that flop holds the gate open. The gate therefore opens in the first
cycle of reset and closes in the cycle of release, as the registers' own
reset does, and the large reset net is timed only into ordinary flops.

A reset of one domain alone behaves as follows.

- ``rst_n`` alone: the AXI slave lowers its ready outputs on the first
  ``axi_clk`` edge at which it sees the core reset, which is before the core
  reset takes effect. A transfer already accepted is answered with SLVERR,
  or with OKAY if the core completed it first. No transfer is accepted while
  the core is in reset, and every accepted transfer gets exactly one
  response.
- ``axi_aresetn`` alone: the slave drops any response it owes and accepts
  nothing until the reset ends. A configuration access already passed to the
  core completes there. The reset can neither create nor repeat an access.
- ``jtag_trst_n`` alone: the TAP returns to Test-Logic-Reset and the BIST
  start bit clears. A running BIST goes on, and its result stays readable.

At the top's ports, the first access in the cycle after a reset ends is
served normally.

Clock-domain transfers
~~~~~~~~~~~~~~~~~~~~~~

``axi_clk`` is ``clk`` divided by two outside the block, phase-aligned at its
boundary, so the two clocks are synchronous and every transfer between them
is timed. Requests and their answers cross as four-phase level handshakes:
the request stays high until the answer is seen, and the answer stays high
until the request falls. Both levels change only on clock edges, because both
resets act synchronously, so neither reset can make a request appear. The
receiving side acts on a request once, even though ``clk`` samples each
``axi_clk`` register twice.

``tck`` is asynchronous. The BIST start level crosses to ``clk`` through a
two-stage synchronizer (``mgi_sync``), and ``clk`` starts BIST on its rising
edge. The edge detector's history register samples the synchronized level in
every cycle, including during reset, so a reset does not create an edge. The
BIST done flag crosses back to ``tck`` the same way, and the fail flags cross
as held data, read only while the synchronized done flag is set.

Modes
-----

==========  =============  ===========  =======================================
mode        ``test_mode``  ``scan_en``  clocks
==========  =============  ===========  =======================================
``func``    0              0            ``clk`` 7.14 ns, ``axi_clk`` 14.28 ns,
                                        ``tck`` 50 ns
``shift``   1              1            ``clk`` and ``axi_clk`` 40 ns,
                                        ``tck`` 50 ns
==========  =============  ===========  =======================================

BIST runs in ``func``. In test mode the reset synchronizers are bypassed, so
that scan controls the resets, and the clock gates are opened by their test
enable. The scan outputs are gated by ``test_mode`` in the RTL, so in
``func`` they are constant.

Scan has four chains in each partition. Top chains 0 to 3 run through the
partitions' chains of the same number and then through the top's ``clk``
registers. Chain 4 holds the ``axi_clk`` registers. TAP registers and the
first stages of synchronizers are not scanned.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers. The
neighbouring blocks (the range/Doppler generator, the DAC interface and the
host bus) must therefore be clocked at the block's mean register arrival,
which the timing reports give for each corner. This is a requirement on chip
integration, listed in the integration notes.

==========  ======  ========================================================
ports       mode    budget
==========  ======  ========================================================
``tgt*``    func    2.9 ns input against ``clk``
``out*``    func    3.6 ns output against ``clk``, 20 fF load
``axi_*``   func    6.4 ns input and output against ``axi_clk``
``jtag_*``  both    25 ns input against the rising edge of ``tck``
TDO         both    25 ns output against the falling edge of ``tck``
all         shift   10 ns input and output
==========  ======  ========================================================

TDO and its enable change on the falling edge of TCK and are sampled by the
test equipment on the next rising edge, so the whole window is half a
period. The block must drive TDO within that half period, and the test
equipment keeps the rest. Drivers are sg13g2_buf_4 and loads 10 fF unless
stated. Uncertainty is 0.21 ns for setup and 50 ps for hold, with 5%
on-chip variation on cells and nets. The kit's extraction rules are
nominal, so wire capacitance is taken 1.12 times at the slow corner and 0.88
times at the fast one, in sign-off, in the flow's estimates and extractions
and in the flat checks.

The partition's own budgets follow from the top's placement. Its target
inputs arrive 2.9 ns after the clock at the top's pins plus up to 0.3 ns of
wire across the south band, so they get 3.2 ns. Every other partition port
meets a register of the top placed beside the partition's north edge, which
leaves a budget of 2.5 ns on each side of the boundary.

Physical plan
-------------

The outline is derived from the synthesized areas at RTL freeze and is
locked from then on as a goal on die area. The plan's figures (a partition
of about 370,000 um2 of cells, a die of about 3,700 x 1,480 um) were too
small, because the partition's 19 multipliers are built without a
full-adder cell. The flow holds the partition's core and the strip height at
the figures below, so that later RTL changes do not move the outline.

- A partition synthesizes to 655,500 um2 of cells with scan flops, plus
  195,200 um2 of SRAM. At 52% utilization its core needs 1.64 mm2. Its shape
  is chosen so that the whole die comes out near 2.5:1, which gives a
  partition of 1,092.00 x 1,515.78 um.
- The top's own logic is 338,600 um2, plus 186,400 um2 of SRAM. At 54% it
  needs 0.97 mm2, and only a north strip can hold it, because the partitions
  fill the south. Across the die's width this is a strip of 219.24 um (58 rows
  of 3.78 um).
- The four partitions stand in one row along the south edge with channels of
  29.76 um between them, above a band of 26.46 um for the target input
  buffers. Channel and band are whole sites and rows.
- The die is 4,462.08 x 1,769.04 um (2.52:1, 7.89 mm2), with a core margin of
  2.40 um at the sides and 3.78 um at the top and bottom.
- In the strip, the adder trees, the correction and the output registers sit
  at the centre under the output pins. AXI, registers, sequencer, BIST
  controller and TAP sit at the east end next to their pins. Scenario bank 0
  lies at the west end and bank 1 at the east end of the north edge, 40 um
  from the east edge.
- The AXI pins lie on the 100 um of east edge below bank 1, two Metal3
  tracks apart, so that their wires run west under the bank to the host
  interface. The JTAG and scan pins follow above them, beside the bank.
- Under each bank the strip is only 100 um high. No partition pin lies there,
  and global placement keeps the cells under a bank to a quarter of its area,
  so that the wires passing under it find tracks (design review L4).
- A partition has clock and reset at the centre of its north edge and its
  other 207 pins within the western 240 um of that edge, at a pitch of two
  Metal4 tracks: configuration, BIST and scan first, then the outputs.
  Partitions 0 and 1 are mirrored about the y axis. Partition 0's pins then
  lie east of bank 0, partition 1's and partition 2's meet at the centre, and
  partition 3's lie west of bank 1.
- In a partition, from south to north: the input band (input registers under
  the target pins, direct path, delay-line write), the delay SRAM (mirrored so
  that its pins face north), the image multiplier band, the fading and
  reflection SRAMs stacked at the west edge, and the monopulse band with the
  output registers under the north pins. The fading SRAM faces south into the
  image band. The reflection SRAM is mirrored to face north, towards the
  monopulse band and the configuration pins above it. The east side beside the two tables is left as one
  650 um passage between the bands (design review L3). The 96-bit output bus
  never crosses a multiplier band.
- SRAM halos start at 20 um. Macros are not rotated, because their supply
  pins run north-south on Metal4 and must be crossed by Metal5. Mirroring
  keeps that direction.

Power grid
~~~~~~~~~~

The requirement is a static drop of at most 2% per rail at 1.25 times the
power-virus power, with the drops of the two levels added. At the virus power
itself this is 1.6%, which we split as 0.5% inside the partition and 1.1% at
the top.

- Partition: Metal1 rails, TopMetal1 straps north-south as the partition's
  supply pins (pitch 50 um or finer over the multiplier bands), and Metal5
  straps east-west over each SRAM to cross its Metal4 supply pins.
- Top: TopMetal2 straps east-west across the die, and TopMetal1 straps
  north-south in the strip and the channels, re-drawn over each partition's
  TopMetal1 pins. TopMetal2 lines wider than 5 um keep 5 um apart where they
  run side by side for over 50 um.
- The top's TopMetal1 stops short of the partitions, so current reaches a
  partition's pins only through a TopMetal2 strap that overlaps both. The
  TopMetal2 straps are 16 um wide on a 51.19 um pitch, which makes one VDD
  strap overlap the band's TopMetal1 and the partitions' VDD pins at their
  south ends, and one VSS strap the strip's TopMetal1 and the partitions' VSS
  pins at their north ends. The six TopMetal1 straps in the channels run the
  full height and are 10 um wide.
- The partition's view blocks Metal1 to Metal5 only. A partition pin whose
  end no strap of its own rail crosses is therefore extended on TopMetal1 to
  the nearest such strap, unless it would pass within 5 um of other
  TopMetal1. This takes the partitions' VSS pins down to the south edge's
  VSS strap, which they stop short of. Where an extension runs over a
  strap of its rail, it joins it through that strap's own TopVia2 array,
  since a second array beside it breaks the TopVia2 width and space rules.
- Supply taps: five per rail on TopMetal2, fixed by the chip grid. Three are
  on the north edge at 1/6, 1/2 and 5/6 of the width, and two on the south
  edge at 1/4 and 3/4, with VSS 30 um east of VDD. Each rail has a 16 um
  stub to the die edge at each tap. The VDD stub passes through a gap in the
  outer VSS strap, and a TopMetal1 bridge under the gap joins the two parts
  of that strap, so that each VSS tap feeds its strap both ways.

Clock tree
~~~~~~~~~~

The root is the ``clk`` pin at the centre of the north edge. A trunk in the
strip feeds the four partition clock pins, the top's registers and its SRAMs,
and each partition builds its own tree from its pin. Skew is judged flat over
every core register of both levels, so the budgets are arrival targets.
At both levels the tree builder clusters up to 8 sinks within 60 um, uses
sg13g2_buf_8 and sg13g2_buf_16, and balances levels. The built tree is then
balanced against the targets below.

In the partition the builder places its buffers 300 um apart. The leaves
are then balanced one by one at the slow corner.

- A branch buffer that drives sinks beside other buffers gets a leaf buffer
  of its own for those sinks, so that their delay can be set apart.
- The target is the clock pin's arrival plus 1.4 ns. Where the latest leaf
  lies more than 0.2 ns beyond that, the target is the latest leaf less
  0.2 ns, because no leaf can be made earlier.
- The builder's own delay buffers are taken out of branches whose leaves
  arrive late on average.
- Delay cells go in ahead of each leaf buffer whose sinks arrive early. A
  remainder smaller than one delay cell is taken up by a weaker leaf buffer,
  as long as the slew at its sinks stays within 0.18 ns.

The placement estimate reads the partition's trunk too slow and its short
leaf nets too fast, so the routed tree comes apart again. The partition's
ECO therefore balances the leaves once more on sign-off's extraction, to
the mean arrival of every sink at the slow corner. A late clock gate that
drives buffers only gets a sg13g2_buf_8 at its output, late branches lose
the builder's delay buffers, and early leaf buffers get delay cells. No
buffer goes on a register's clock pin in the ECO.

At the top the tree is reworked after the builder, and arrivals are
balanced at the slow and the fast corner together. Cells and wires scale
differently between the corners, so a balance at the slow corner alone left
groups early at the fast corner.

- Register, SRAM and partition clock pins more than 150 um from their driver
  are regrouped, up to 8 within 100 um along the strip, behind a
  sg13g2_buf_8 of their own. Its input is taken from a tree net of the same
  clock gate or port within 300 um whose loads arrive closest to the old
  driver's input. Only where no such net is near do repeaters lead back to
  the old driver. Buffers left driving nothing are taken out.
- A clock net that still has more than 8 loads is split into equal groups,
  each behind a sg13g2_buf_16.
- Delay cells go in after each clock gate whose registers arrive early, at
  the root of ``axi_clk``, and then ahead of each early leaf net of ``clk``
  and ``axi_clk`` registers, until the group's mean arrival meets the mean of
  the top's ``clk`` registers. A cell stays only if it reduces the worse of
  the two corners' errors.
- Each partition clock pin is driven by a sg13g2_buf_16, and delay cells go
  in ahead of it until the pin arrives at the top registers' mean less d at
  both corners. Here d is the partition's mean register arrival after its
  pin, timed from the partition's netlist and SPEF at each corner. The
  midpoint of the earliest and latest clock tree paths in the partition's
  timing views lies later than that mean, because most of its registers sit
  near the earliest path. The midpoint is used only for views that have no
  netlist, and the flow warns when it is. The partition's clock port is
  driven by a sg13g2_buf_16 in that timing, as at the top, because its SDC's
  sg13g2_buf_4 read d 0.34 ns longer than flat timing.

As in the partition, routing moves the top's leaves apart from the placement
estimate. The top's ECO therefore balances its ``clk`` leaves once more on
sign-off's extraction, to the mean arrival of the top's ``clk`` sinks at the
slow corner, by the same steps as the partition's ECO, and brings each
partition clock pin to that mean less d at both corners with delay cells
ahead of its driver, each time the cell that brings it nearest.

==============================================  ==============================
item                                            target
==============================================  ==============================
insertion inside a partition (d)                1.4 ns +/- 0.15 ns, skew 0.3 ns
arrival at the four partition clock pins        within 0.1 ns, at most 3.0 ns
top registers and SRAMs                         pin arrival + d +/- 0.3 ns
``axi_clk`` registers                           balanced to ``clk``
end to end                                      at most 4.55 ns, skew 0.7 ns
==============================================  ==============================

The requirement allows 5.1 ns of insertion and 0.7 ns of skew. Clock gates
sit at register groups of the datapath, enabled from the valid pipeline,
never at the clock root of a partition. Registers that hold configuration, gains,
table requests, read data and the sequencer's state are gated on their own
load condition, and every SRAM's read capture on an access in the cycle
before, so that an idle block clocks only its free-running accumulators,
its slot frame and its valid pipelines.

Clock gates
~~~~~~~~~~~

Every gate below also opens while the core reset is asserted and while
``test_mode`` or ``scan_en`` is 1. Channel instances are given under
``u_chN``, and ``g_tap[t]`` is one diffuse tap.

====================  ===============================================  ==========================================
group                 gate instance                                    opens when
====================  ===============================================  ==========================================
input register        ``u_chN.u_input_gate``                           a valid sample is at the input or in stage 1
direct path           ``u_chN.u_direct_path.u_gate``                   a valid word is in the direct path
delay line run        ``u_chN.u_delay_line.u_run_gate``                the line runs, its fill counter is not zero,
                                                                       or BIST holds the SRAMs
delay line chain      ``u_chN.u_delay_line.u_chain_gate``              a valid image word is read or in the chain
phase ramp            ``u_chN.u_phase_ramp.u_gate``                    the delay line or a tap holds a valid word
image parameters      ``u_chN.u_image.u_param_gate``                   an apply reaches stage 4
image pipeline        ``u_chN.u_image.u_gate``                         a valid image word is in stages 5 to 9
tap interpolation     ``u_chN.g_tap[t].u_tap.u_coef_gate``             as the phase ramp
tap parameters        ``u_chN.g_tap[t].u_tap.u_param_gate``            an apply reaches stage 4
tap pipeline          ``u_chN.g_tap[t].u_tap.u_tap_gate``              a valid tap word is in stages 5 to 8
tap fetch lines       ``u_chN.g_tap[t].u_tap.g_line[k].u_gate``        the frame's fetch for line ``k`` returns,
                                                                       or a restart loads the lines
restart entries       ``u_chN.u_fade_port.g_restart[k].u_gate``        the host writes fading entry ``k``
monopulse parameters  ``u_chN.u_monopulse.u_param_gate``               an apply reaches stage 9
monopulse pipeline    ``u_chN.u_monopulse.u_gate``                     a valid word is in stages 9 to 11
shadow registers      ``u_chN.u_regs.g_shadow[k].u_gate``              the host writes word ``k``
table requests        ``u_chN.u_regs.u_table_gate``                    a table access or an angle write
reflection capture    ``u_chN.u_regs.u_refl_gate``                     a reflection read for the shadow returns
channel response      ``u_chN.u_regs.u_response_gate``                 a configuration access is answered
active parameters     ``u_chN.u_regs.u_apply_gate``                    an apply arrives
SRAM read capture     ``u_chN.u_refl_ram``, ``u_chN.u_delay_ram``,     the SRAM was accessed in the cycle before
                      ``u_chN.u_fade_ram``, ``u_scen_ram0``,
                      ``u_scen_ram1`` (each ``.u_capture_gate``)
host settings         ``u_regs.u_setting_gate``                        the host writes a top register
host answer           ``u_regs.u_answer_gate``                         a host access finishes
sequencer timer       ``u_seq.u_timer_gate``                           the sequencer is started or runs
sequencer word        ``u_seq.u_word_gate``                            a scenario word returns
sequencer request     ``u_seq.u_request_gate``                         a scenario read is granted or the host
                                                                       starts a table access
channel request       ``u_cfg.u_request_gate``                         a configuration access starts
channel read data     ``u_cfg.g_channel[N].u_rdata_gate``              channel N answers, or its held read data
                                                                       is not zero
channel capture       ``u_combiner.g_capture_gate[N].u_gate``          channel N's output or its capture is valid
pair and sum          ``u_combiner.u_pair_gate``, ``u_sum_gate``       a valid word is in that stage
correction gains      ``u_correction.u_gain_gate``                     an apply, until the gains are loaded
correction stages     ``u_correction.g_gate[s].u_gate``                a valid word enters or is in stage ``s``
====================  ===============================================  ==========================================

The block is idle when the core and AXI resets have been released for 64
cycles, no valid target sample has arrived for 300 cycles and no AXI
handshake signal has been high for 64 cycles, with no BIST running and the
sequencer stopped. The 300 cycles cover the 256 cycles for which the delay
line runs on, the 16-stage tap chain and the pipeline to the output. While
idle, every gate in the table must stay closed, with one exception. The slot
frame fetches a fading entry for each tap in every frame of four cycles, so
the fading SRAM's read capture and one tap fetch line open once per frame
and tap. The testbench checks this in every idle cycle of its idle, workload
and sparse runs (``make check-idle-gates``).

RTL freeze
----------

The RTL is frozen, with the function, latency, resets and outline that this
specification gives. From now on an RTL change needs a reason from a report,
a review or a failing test, and is entered in the design review with the
test or run that covers it.
