Newberg-MGI interface
=====================

This is what is seen at the ports and registers of Newberg-MGI, with enough
detail to verify the block from. The function behind it is in the
specification.

Top ports
---------

=====================  ===  ======  ===========================================
port                   dir  width   use
=====================  ===  ======  ===========================================
``clk``                in   1       main clock, 140 MHz
``rst_n``              in   1       core reset, active low, sampled by ``clk``
``tgtN_valid``         in   1       target N sample valid (N = 0 to 3)
``tgtN_i``             in   12      target N in-phase sample
``tgtN_q``             in   12      target N quadrature sample
``out_valid``          out  1       output samples valid
``out_sum_i/q``        out  16      sum channel
``out_az_i/q``         out  16      azimuth difference channel
``out_el_i/q``         out  16      elevation difference channel
``axi_clk``            in   1       AXI clock, ``clk`` divided by 2
``axi_aresetn``        in   1       AXI reset, active low, sampled by ``axi_clk``
``axi_aw*``            --   --      write address: ``valid``, ``ready``,
                                    ``addr[15:0]``
``axi_w*``             --   --      write data: ``valid``, ``ready``,
                                    ``data[31:0]``, ``strb[3:0]``
``axi_b*``             --   --      write response: ``valid``, ``ready``,
                                    ``resp[1:0]``
``axi_ar*``            --   --      read address: ``valid``, ``ready``,
                                    ``addr[15:0]``
``axi_r*``             --   --      read data: ``valid``, ``ready``,
                                    ``data[31:0]``, ``resp[1:0]``
``jtag_tck``           in   1       test clock, 20 MHz, asynchronous
``jtag_tms``           in   1       test mode select
``jtag_tdi``           in   1       test data in
``jtag_trst_n``        in   1       test reset, active low, asynchronous
``jtag_tdo``           out  1       test data out, changes on falling TCK
``jtag_tdo_en``        out  1       1 while TDO is driven (Shift-DR, Shift-IR)
``test_mode``          in   1       scan test mode
``scan_en``            in   1       scan shift enable
``scan_in``            in   5       scan chain inputs
``scan_out``           out  5       scan chain outputs, 0 when ``test_mode`` is 0
=====================  ===  ======  ===========================================

The target and output streams have no back-pressure. A sample is taken in
every cycle in which its valid is 1, and the output is produced in every
cycle. All output data parts are 0 when ``out_valid`` is 0.

Partition ports
---------------

The partition ``mgi_channel`` is only seen by the top, but its ports are the
boundary of a hardened block, so they are listed here. All are synchronous to
``clk``.

=====================  ===  =====  =============================================
port                   dir  width  use
=====================  ===  =====  =============================================
``clk``                in   1      clock
``rst_n``              in   1      synchronous reset, active low
``tgt_valid``          in   1      target sample valid
``tgt_i``, ``tgt_q``   in   12     target sample
``chout_valid``        out  1      channel output valid
``chout_*_i/q``        out  16     sum, azimuth and elevation contributions
``cfg_sel``            in   1      configuration access, one cycle
``cfg_write``          in   1      1 for a write, with ``cfg_sel``
``cfg_addr``           in   12     byte address in the channel's window
``cfg_wdata``          in   32     write data, with ``cfg_sel``
``cfg_ack``            out  1      access done, one cycle
``cfg_rdata``          out  32     read data, with ``cfg_ack``
``cfg_apply``          in   1      apply strobe, one cycle
``cfg_restart``        in   1      restart flag, with ``cfg_apply``
``mbist_hold``         in   1      BIST owns the SRAMs; outputs invalid
``mbist_en``           in   1      drives every ``*_BIST_EN`` pin
``mbist_men``          in   1      BIST memory enable
``mbist_wen``          in   1      BIST write
``mbist_ren``          in   1      BIST read
``mbist_addr``         in   8      BIST address
``mbist_data``         in   1      background bit of the operation
``mbist_checker``      in   1      checkerboard background
``mbist_clear``        in   1      clears the fail flags
``mbist_fail``         out  3      sticky fail flags: delay, fading, reflection
``test_mode``          in   1      scan test mode
``scan_en``            in   1      scan shift enable
``scan_in``            in   4      scan chain inputs
``scan_out``           out  4      scan chain outputs, 0 when ``test_mode`` is 0
=====================  ===  =====  =============================================

A channel samples ``cfg_sel`` and answers each access with exactly one
``cfg_ack``. The master starts a new access only after the previous one is
acknowledged. A register access is acknowledged in the next cycle. A
reflection table access and an angle write take up to 4 cycles, and a fading
table access up to 8, because it waits for a host slot. A reserved offset or
a misaligned address is acknowledged in the next cycle, like a register. An
apply in the cycle of a register write's ``cfg_sel`` copies the value from
before the write.

``rst_n`` is registered at the pin, so the registers leave reset in the
second cycle with ``rst_n`` high. In the first such cycle the master starts
no access and no apply, and no target is taken. An access cut by the reset
before its ``cfg_ack`` has no effect, and a table write is acknowledged at
the edge at which it reaches the SRAM. ``mbist_hold`` acts in the cycle in
which it is high.

The BIST word for an operation is all ``mbist_data`` on the solid background.
On the checkerboard it is 0x5555... when ``mbist_data`` equals the address's
bit 0 and 0xAAAA... otherwise, so that 0 is 0x5555... at even addresses.

AXI4-Lite slave
---------------

The slave serves one transfer at a time. ``AWREADY`` and ``WREADY`` rise
together, in a cycle in which both ``AWVALID`` and ``WVALID`` are 1, so the
write address and data are taken in the same cycle. A write counts as
offered once ``AWVALID`` and ``WVALID`` are both 1. When a write and a read
are both offered in the same cycle, the write is served first, and a read of
the same address then returns the new value. Responses follow the
configuration access, so their latency is not fixed. Every accepted transfer
gets exactly one response unless ``axi_aresetn`` asserts.

===========  ====================================================================
response     cause
===========  ====================================================================
OKAY (0)     the access was done
SLVERR (2)   ``WSTRB`` other than 0xF (nothing is written); a write to the
             active scenario bank while the sequencer runs; a write to a
             read-only register; a table access or a ``CONTROL`` write
             during BIST; an access cancelled by the core reset; an address
             with bits [1:0] not 0
DECERR (3)   an address outside the map, whatever its alignment and strobes; a
             read returns 0
===========  ====================================================================

Address map
-----------

=================  =================  ========================================
address            size               contents
=================  =================  ========================================
0x0000 - 0x003F    16 registers       top registers
0x1000 - 0x17FF    256 x 64 bits      scenario bank 0
0x1800 - 0x1FFF    256 x 64 bits      scenario bank 1
0x4000 - 0x4FFF    4 KB               channel 0
0x5000 - 0x5FFF    4 KB               channel 1
0x6000 - 0x6FFF    4 KB               channel 2
0x7000 - 0x7FFF    4 KB               channel 3
=================  =================  ========================================

Offsets inside the map that no register or table occupies are reserved: a
read returns 0 with OKAY, and a write gets SLVERR. This holds for 0x24 to
0x3C of the top registers and for 0x01C to 0x3FC and 0xC00 to 0xFFC of each
channel window. During BIST every channel offset from 0x400 upwards, reserved
ones included, gets SLVERR like the tables.

A scenario word ``k`` of bank ``b`` occupies two registers: bits 31:0 at
``0x1000 + 0x800 * b + 8 * k`` and bits 63:32 at the next address. Each half
is written on its own.

Top registers
~~~~~~~~~~~~~

======  =================  ====  ==========  ==================================================
offset  name               type  reset       fields
======  =================  ====  ==========  ==================================================
0x00    ``ID``             RO    0x4D474901  block identifier
0x04    ``CONTROL``        RW    0           [0] ``SEQ_RUN``: 1 runs the sequencer
0x08    ``COMMAND``        WO    --          [0] ``APPLY``, [1] ``RESTART`` (with ``APPLY``),
                                             [2] ``SWAP``; reads return 0
0x0C    ``STATUS``         RO    0           [0] sequencer running, [1] active bank,
                                             [2] swap pending, [3] BIST busy, [4] BIST done,
                                             [5] any BIST fail, [15:8] current step
0x10    ``UPDATE_PERIOD``  RW    0x100       [23:0] cycles between updates; values below
                                             256 act as 256
0x14    ``SEQ_LENGTH``     RW    1           [6:0] steps per bank, 1 to 64; 0 acts as 1,
                                             values above 64 act as 64
0x18    ``GAIN_AZ``        RW    0x00004000  [15:0] real, [31:16] imaginary part of ``G_az``
0x1C    ``GAIN_EL``        RW    0x00004000  [15:0] real, [31:16] imaginary part of ``G_el``
0x20    ``BIST_STATUS``    RO    0           [13:0] fail flags, [16] done, [17] busy
======  =================  ====  ==========  ==================================================

- Bits outside the fields of ``CONTROL``, ``UPDATE_PERIOD`` and
  ``SEQ_LENGTH`` read 0.
- ``COMMAND.APPLY`` sends an apply strobe to the channels and copies
  ``GAIN_AZ`` and ``GAIN_EL`` to the correction. The strobe reaches the
  channels before the write is answered. It is refused with SLVERR while
  the sequencer runs, since the sequencer owns the apply.
- ``COMMAND.SWAP`` requests a bank swap. While the sequencer runs it takes
  effect at the next update; while it is stopped it takes effect at once.
- Writing ``SEQ_RUN`` = 1 starts the sequencer at step 0 of the active bank,
  with the first update in the cycle after the write takes effect. Writing 0
  stops it after the update under way. Writing 1 while the sequencer runs
  has no effect, except while it still finishes an update after a write of
  0: then the write cancels the stop, and since the timer stands still while
  ``SEQ_RUN`` is 0, the next update comes that much later. BIST start and the
  core reset clear ``SEQ_RUN``.
- A ``CONTROL`` write while BIST is busy (``STATUS`` bit 3 is 1) gets SLVERR
  and has no effect. The sequencer is therefore still stopped when BIST ends.
- A refused COMMAND write does nothing at all, so a SWAP in the same word as
  a refused APPLY is not done either. RESTART without APPLY does nothing.
- ``STATUS`` bits [15:8] give the step that the current or next update plays.
  A start or a swap sets them to 0. A swap that is still pending when the
  sequencer stops takes effect at the stop, so no ``STATUS`` read shows bit 0
  at 0 with bit 2 at 1. With ``SEQ_LENGTH`` lowered to
  the current step or below, the step wraps to 0 after the next update.
- ``GAIN_AZ`` and ``GAIN_EL`` are shadow registers like the channel
  parameters. They read back the written value.
- The BIST fail flags are numbered 3 * channel + {0: delay, 1: fading,
  2: reflection} for the channels, and 12 and 13 for scenario banks 0 and 1.
  They are valid when done is 1.

Channel registers
~~~~~~~~~~~~~~~~~

Offsets are within the channel's 4 KB window. The parameter registers are
shadow copies, and they read back the written value.

======  ===============  ====  ==========  ===================================================
offset  name             type  reset       fields
======  ===============  ====  ==========  ===================================================
0x000   ``SCEN_LO``      RW    0           [7:0] ``D``, [15:8] grazing angle, [31:16] ``A``
0x004   ``SCEN_HI``      RW    0           [31:0] ``R``
0x008   ``SLOPE_AZ``     RW    0           [15:0] ``k_az``
0x00C   ``SLOPE_EL``     RW    0           [15:0] ``k_eld``, [31:16] ``k_eli``
0x010   ``TAP0``         RW    0           [3:0] ``o_0 - 1``, [8] ``e_0``, [31:16] ``r_0``
0x014   ``TAP1``         RW    0           as ``TAP0``, for tap 1; reads 0 and ignores writes
                                           when the channel has one tap
0x018   ``REFL``         RO    0           shadow reflection coefficient, [15:0] real,
                                           [31:16] imaginary
0x400   ``REFL_TABLE``   RW    --          256 words: [15:0] real, [31:16] imaginary part
                                           of the reflection coefficient for each angle
0x800   ``FADE_TABLE``   RW    --          256 words: [15:0] real, [31:16] imaginary part
                                           of each fading entry
======  ===============  ====  ==========  ===================================================

A write of ``SCEN_LO`` reads the reflection table at the new angle and puts
the entry into ``REFL``. Its response comes only after that. During BIST the
value put into ``REFL`` is not specified. Table contents
are not set by reset, and BIST overwrites them.

The scenario word has the fields of ``SCEN_LO`` in bits 31:0 and of
``SCEN_HI`` in bits 63:32.

Shared resources
----------------

=====================================  ===================================================
requests that meet                     outcome
=====================================  ===================================================
host and datapath on the fading table  the datapath reads in slots 0 and 1, the host in
                                       slots 2 and 3; they never meet. A host write
                                       leaves the coefficients unspecified for input
                                       times from 24 cycles before the write is
                                       accepted to 16 cycles after its response.
host and angle read on the reflection  they cannot meet. An angle write is one bus
table                                  access, and the bus carries one access at a time.
host and sequencer on the bus          the sequencer goes first, after the host access
                                       under way
host and sequencer on a scenario bank  the host writes only the idle bank while the
                                       sequencer runs (SLVERR otherwise). Host reads of
                                       either bank wait for a free SRAM cycle.
BIST and traffic                       BIST holds the channels and stops the sequencer.
                                       Target samples during BIST are dropped. From the
                                       hold on no image word is read. Taps of image
                                       words already in the tap chain come out for up
                                       to 16 more input times with unspecified values,
                                       and the outputs are invalid after that. An
                                       update under way is cut short: shadow writes
                                       already made stay, and no apply follows. Host
                                       table accesses and ``CONTROL`` writes get
                                       SLVERR. Every other register access is served.
AXI read and write in one cycle        the write goes first
=====================================  ===================================================

JTAG TAP
--------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. There is no
boundary-scan register, because the block has no pads. Capture-IR loads
0b0001.

===========  ======  =========  ==================================================
instruction  code    DR length  data register
===========  ======  =========  ==================================================
IDCODE       0b0001  32         0x14D4714B, selected after reset
MBIST_CTRL   0b1000  1          [0] start: Update-DR with 1 starts BIST once
MBIST_STAT   0b1001  16         [0] done, [1] pass (done and no fail),
                                [15:2] fail flags 0 to 13
BYPASS       0b1111  1          bypass; every other code selects it too
===========  ======  =========  ==================================================

BIST starts on the rising edge of the start bit as seen by ``clk``, so the
bit must return to 0 before the next start. A start while BIST runs is
ignored. Test-Logic-Reset clears the start bit, whether reached through TRST
or TMS. The done bit clears when BIST starts. The start bit reads back in
Capture-DR. The instruction and the start bit take their new values on the
rising edge of TCK that leaves Update-IR or Update-DR, half a cycle after
the standard's falling edge. No state reads them in between, and a register
on the falling edge that TRST clears would leave no recovery time against
the TRST budget.

TDO and ``jtag_tdo_en`` change only on falling edges of TCK. TRST clears the
TAP controller at once, and TDO and its enable follow at the next falling
edge. TCK must therefore give at least one falling edge while TRST is
asserted. After power-up with TCK stopped, ``jtag_tdo_en`` is undefined until
that edge. A TRST clear on the enable register was not used, because that
register runs on the falling edge, where TRST's release would leave it no
recovery time.
