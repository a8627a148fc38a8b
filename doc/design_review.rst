Design review
=============

The plan was reviewed twice by readers who had only the requirements and the
plan. They worked concrete cases through it and reported the faults they
could show. Each row gives the failing case, its severity, the fix that went
into the specification and the test or run that covers it. The status column
says whether that test or run exists and passes on the current design, as
the bench, the early sign-off and the placement runs of the README's results
table found it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - R1
     - high
     - The delay line plays stale words as valid: unwritten words after reset
       (all ones in gate simulation), the March background after BIST, and
       the previous dwell after an idle gap.
     - The line runs while targets arrive and for 256 cycles after, then
       stops. A fill counter masks every word that was written before the
       current run.
     - bench ``sparse`` (case idle_gap_d200), ``mbist`` (D = 200 after
       BIST), ``limits`` (D = 0 and 254); gate simulation from all ones
     - passes on the RTL; gate level not run
   * - R2
     - high
     - D = 255 reads the word written in the same cycle, which the macro
       does not handle.
     - D is clamped to 254 when applied.
     - bench ``limits`` (case limits_d255)
     - passes
   * - R3
     - medium
     - The reflection coefficient switched two to three cycles after the
       rest of a scenario step, and a host table access in that cycle could
       not be stalled.
     - The coefficient is read when the angle is written and copied at the
       apply with every other parameter. Every bus access is acknowledged,
       and the bus carries one access at a time.
     - bench ``scenario`` (step switch in one cycle, host access meeting an
       update)
     - passes
   * - R4
     - high
     - BIST_EN edges broke the datasheet rule on MEN, and after BIST the
       sequencer would play the March background.
     - BIST stops the sequencer and holds the channels. MEN and BIST_MEN are
       low for one cycle on each side of every BIST_EN edge.
     - assertions in the SRAM wrappers during bench ``mbist``; sequencer
       state after BIST in ``mbist``
     - passes on the RTL
   * - R5
     - medium
     - Valid-enabled clock gates froze data, so a stale direct sample was
       summed into the image tail, and a gated tap chain counted valid
       samples instead of cycles.
     - Gated groups are enabled by incoming or held valid, so they flush.
       Each scatterer is masked by its own valid, and the tap chain counts
       cycles.
     - bench ``sparse`` (alternate cycles, bursts), ``limits`` (tap offsets
       1 and 16)
     - passes
   * - R6
     - high
     - Toggle handshakes between ``axi_clk`` and ``clk`` misfired on a reset
       of one domain alone.
     - Replaced by four-phase level handshakes whose levels change only on
       clock edges, because both resets are synchronous (see the second
       review, cases 1 and 2).
     - bench ``resets``
     - passes
   * - R7
     - medium
     - A 10 ns budget on the scan ports also bound in ``func``.
     - The scan outputs are gated by ``test_mode`` in the RTL, so they are
       constant in ``func``. The shift budget applies in ``shift`` only.
     - ``signoff run --early`` on both levels
     - passes
   * - R8
     - medium
     - TDO is launched on the falling edge, so a 25 ns output delay against
       the rising edge left the block nothing.
     - The TDO delay is stated against the falling edge.
     - bench ``jtag`` (TDO changes only after falling edges); sign-off
       timing of ``jtag_tdo``
     - bench passes; routed timing not run
   * - R9
     - medium
     - A synchronizer on TRST release swallowed the first TCK edges, so
       IDCODE read nothing.
     - TRST clears the TAP directly and is timed against TCK.
     - bench ``jtag`` (IDCODE from the first TCK edge after release)
     - passes
   * - R10
     - high
     - The north strip was too small for the top's own area.
     - Strip of 240 um, die about 3,700 x 1,480 um, scenario banks at both
       ends of the strip; the outline is redone from the first synthesis.
     - placement run of the top, utilization check, congestion map and
       layout picture
     - placed; utilization check passes
   * - R11
     - high
     - The channel size was understated (19 multipliers without a full-adder
       cell).
     - Planned at 22,000 to 25,000 cells, corrected from the first
       synthesis, never padded or cut.
     - first synthesis, cell counts by unit in the run records
     - done
   * - R12
     - high
     - Flat skew over 0.7 ns between the top's capture registers and the
       partitions' output registers.
     - Arrival targets for every part of the tree, and the top's tree is
       given the partition's insertion.
     - flat insertion and skew script on the routed levels
     - open (no routed level yet)
   * - R13
     - medium
     - The partition's ``clk`` and ``rst_n`` were on the south edge, far from
       the clock root.
     - Both on the north edge at its centre.
     - floorplan check in CI (pin sides)
     - passes

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - S1
     - high
     - A core reset alone left the AXI master waiting, because both ends of
       the handshake were cleared, and the asynchronous clear of READY let
       the master see READY = 1 while the slave saw 0.
     - The core reset is synchronized at assertion too, and the slave lowers
       READY on an ``axi_clk`` edge before the reset takes effect. State
       that only ``axi_aresetn`` clears keeps each owed response, and a
       cancelled transfer is answered SLVERR.
     - bench ``resets`` (rst_n in every cycle of a transfer)
     - passes
   * - S2
     - high
     - An AXI reset alone could clear the request toggle just before the
       history register and so create a configuration write.
     - Four-phase level handshake. Both resets act on clock edges, so no
       level changes between edges, and a request is acted on only once.
     - bench ``resets`` (axi_aresetn in every cycle of a transfer, registers
       read back)
     - passes
   * - S3
     - medium
     - Port budgets left out the clock insertion delay, so a chip that clocks
       the neighbours at the block's pin would miss output setup.
     - Budgets count from the mean clock arrival at the block's registers,
       and the integration notes require the neighbours to be clocked at
       that arrival.
     - sign-off ``sdc`` and ``clocks`` checks
     - early sign-off passes; routed timing not run
   * - S4
     - high
     - A closed clock gate kept a random value in an idle channel's output
       register through the synchronous reset, which the coherent sum added.
     - Every datapath clock gate is open while the reset is asserted, and
       the minimum reset (32 cycles) covers the pipeline.
     - gate simulation from random starts and all ones, on cases with idle
       channels
     - open (gate level not run)
   * - S5
     - medium
     - At D = 254 and tap offset 16, the end of the diffuse return was cut
       off when the line stopped.
     - The fill mask is applied to each word at its read, and the tap chain
       shifts until it holds no valid sample.
     - bench ``limits`` (case limits_tap16)
     - passes
   * - S6
     - medium
     - ``cfg_ack`` named no requester, so a sequencer write could answer a
       waiting host read, and an early acknowledge let the apply copy the
       previous coefficient.
     - One access at a time on the bus. An angle write is acknowledged only
       when its coefficient is in the shadow copy, and the apply follows the
       last acknowledge.
     - bench ``scenario`` (host access meeting an update)
     - passes

Findings of the first layout pass
---------------------------------

These came from the own checks and the layout runs rather than from a
review, and are kept here with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - L1
     - low
     - After power-up with TCK stopped, ``jtag_tdo_en`` stays unknown until
       the first falling TCK edge, because the TDO registers have no reset.
     - The interface requires one falling TCK edge while TRST is asserted.
       A TRST clear on a falling-edge register would leave it no recovery
       time against TRST's release.
     - ``make check-reset-states`` (TCK runs during TRST)
     - accepted as specified
   * - L2
     - medium
     - The partition's output drivers were sized for 10 fF and drove up to
       0.14 pF across the strip, with a 0.87 ns slew into the combiner's
       capture registers.
     - The partition's outputs are loaded with 0.15 pF in its constraints.
     - ``make check-flat-timing``
     - fixed in the flow; see the README for the routed figure
   * - L3
     - high
     - Side by side, the reflection and fading tables left a 217 um gap for
       every wire between the image and monopulse bands, and the partition's
       global routing overflowed there.
     - Staggered by one table height, the tables still left a 220 um
       throat (1,394 gcell edges of overflow). They now stand one above the
       other at the west edge, the reflection table mirrored to face the
       configuration pins, and the east side is one 650 um passage.
     - runs ``mgi_channel_route_1`` and ``mgi_channel_route_3``
     - fixed; no global overflow and no detailed routing marker
   * - L4
     - high
     - The outline's strip (219 um at 54%) is short of horizontal tracks:
       610 to 772 nets cross every cut between x = 1,500 and 3,000 um, and
       global routing of the top ends with overflow.
     - Open. The four channels now share one configuration request
       register, which takes three 45-bit copies off the strip. A band of
       Metal5 left free over the partitions was tried and dropped, because
       the top's global router does not route over a hardened block. A
       fence for the correction unit made global placement diverge. With
       the shared register and bank 1 kept 40 um from the east edge, the
       overflow fell to 3,224 gcell edges (run ``newberg_mgi_route_3``),
       nearly all of it between x = 3,250 and 4,000 um, where partition 3's
       pins and the east-end units meet under bank 1. Under a bank the strip
       is only 100 um high. The partition's 207 north pins now lie within
       the western 240 um of its edge, partitions 0 and 1 are mirrored, so
       that no partition pin lies under a bank, and partial blockages hold
       global placement under each bank to a quarter of its area. Pins
       alone moved the hot spot to bank 0, where the placer had spread the
       combiner. With both, the overflow fell to 264 gcell edges, and
       detailed routing ended without a marker after seven passes (run
       ``newberg_mgi_route_4``).
     - runs ``newberg_mgi_route_1`` and ``newberg_mgi_route_4``; sign-off
       ``signoff_newberg_mgi_3``
     - fixed for routing and LVS, which pass; the overflow left still keeps
       antenna repair out of the top
   * - L5
     - high
     - Idle standard-cell power is 18.3% of the sustained workload on the
       clock-tree netlists, against 15%. Clock buffers take 28.1 of the
       48.7 mW, and 506 registers a channel and about 1,160 at the top have
       no clock gate.
     - 26 more register groups are gated (tap entry lines, delay-line run
       registers, table request and read data, SRAM read capture, gain
       copies, configuration master, sequencer, host settings). Registers
       clocked without a gate fell from 506 to 154 a channel and from 1,102
       to 149 at the top (commit aedb699).
     - ``make check-power``
     - fixed; idle is 11.5% of the sustained workload on the final
       netlists of commit e1bd217 (``make check-power``)
   * - L6
     - medium
     - Gate-level runs from random starts failed: the SRAM wrappers' BIST_EN
       assertion fired on a random pulse of the reset pipeline before the
       real reset, and the bench's model took an unwritten reflection entry
       as zero where the netlist returned its random contents.
     - The assertion waits for eight cycles of reset. The bench compares
       ``REFL`` only when the entry behind it was written. Neither change
       reaches a cell.
     - sign-off ``gatesim`` at both levels
     - fixed; ``gatesim`` passes at both levels (runs of commit e1bd217)
   * - L7
     - high
     - The top's tree clocks the partition pins at 0.94 to 1.30 ns and its
       own registers at 3.26 to 3.99 ns, so the partitions' registers run
       about 0.9 ns ahead of the top's and the flat skew is 1.759 ns. The
       partition views give an insertion of about 1.5 ns, which the tree
       builder does not add ahead of the pins.
     - After the top's tree is built, a buffer and delay cells go in ahead
       of each partition's clock pin until the pin arrives at the top
       registers' mean arrival less the partition's insertion, the mean of
       the earliest and latest clock tree paths of its slow view (1.93 ns).
       At the tree's estimate the four pins then lie within 0.06 ns of
       their target and 0.09 ns of each other (run ``newberg_mgi_route_4``,
       commit 37e8c17).
       Delay cells now also follow each top clock gate whose registers
       arrive more than 0.1 ns before the top registers' mean, and the ECO
       splits clock nets over 8 loads and buffers register clock pins
       slower than 0.16 ns at the slow corner.
     - ``make check-clock-arrival``
     - open; flat skew 1.458 ns after the top's ECO of
       ``newberg_mgi_eco_5`` and 1.226 ns before it, with 0.809 ns inside
       each partition and 0.905 ns (0.692 ns before) over the top registers.
       At the top the ECO's clock-pin step had buffered the partitions'
       clock pins too, which broke timing across their edges; it now leaves
       SRAM and partition clock pins alone (``runs/newberg_mgi_route_7.rst``).
       Inside the partition (its ECO layout of b109efa, slow corner) the
       large gated groups arrive first (delay line, direct path, image and
       tap coefficients from 1.60 ns) and the ungated registers last (up to
       2.46 ns, with the register behind the ECO's clock-pin buffer among
       them), so the partition's tree must be rebuilt before the flat skew
       can meet 0.7 ns; not done yet
   * - L8
     - high
     - The correction unit misses setup at the top by 0.9 to 2.3 ns from one
       run to the next (``u_correction/g_difference[*]``, into
       ``real_quarter`` and ``real_rounded``). Its second multiply stage
       adds four shifted 23-bit quarter products and a rounding constant into
       35 bits in one cycle, and its 16,700 cells spread over 2 mm of the
       strip, so the paths carry long wires as well.
     - The timing repair after the tree had strung 25 chains of 3 to 33
       rebuffer cells in the unit (about 3.5 ns on the worst path), and the
       top's flow now takes such chains out after that repair. A split of
       the quarter sum over the stage that carries no logic was tried
       (commit 0f43517): the bench, coverage and mutants passed on it, but
       its layout needed 22% more global-route wire (3.88 against 3.18 m,
       overflow 5,042 gcell edges against 332) than the frozen RTL on the
       same flow (runs
       ``newberg_mgi_route_5`` and ``newberg_mgi_route_6``), and detailed
       routing still had 4,914 markers after six passes, so it was
       withdrawn. Two later changes follow from timing reports. In the
       top's sign-off before its ECO (``signoff_newberg_mgi_6``) the
       ``sum_data`` bits spent 3.2 ns of an 8.3 ns arrival on wire and
       fan-out, so the unit now registers its inputs in the stage that
       carried no logic. On the tree of the first run with that change the
       sum of four shifted quarters missed by 1.107 ns (45 gate levels), so
       the quarters are now added in pairs over two stages, and the output
       register takes the saturation. The latency stays n + 20, and the
       unit gains 168 registers. The ECO also takes rebuffer chains out
       after its own repair. On the first layout with both changes the worst
       path still crossed 28 gates, because the generic ``abc -fast`` step of
       synthesis maps the carry trees to ripple chains; the unit is now mapped
       on its own without that step, with Sklansky carry trees (18 gates on
       that path, 10% more cell area in the unit), while the rest of the top
       keeps the flow's mapping (``runs/newberg_mgi_route_10.rst``).
     - runs ``newberg_mgi_route_4`` to ``newberg_mgi_route_10``, sign-off
       of the top
     - open; with the unit mapped on its own its data paths miss by at
       most 0.596 ns before the ECO, into the quarter sums, on its first
       layout (``newberg_mgi_route_10``, ``signoff_newberg_mgi_9``, where the
       top's worst is -1.553 ns at a clock-gate enable, L10), against
       -4.637 ns from ``real_high`` into ``real_rounded`` on the layout
       before (``signoff_newberg_mgi_8``); the ECO of that layout has not
       finished
   * - L9
     - medium
     - Flat timing over both netlists misses hold by 0.188 ns from a
       partition's ``cfg_rdata`` into the top's ``u_cfg/rdata_q``, where the
       top's run on the partition views reads it as met. A view has one arc
       for each output, taken from the partition's latest clock path (2.30 ns
       from ``clk`` to ``cfg_rdata[16]`` at the slow corner), and the top
       times hold on that arc, while the earliest path is 1.93 ns.
     - The top's ECO repairs hold with the partitions' cell delays derated
       to 0.84 for early paths, the ratio of the flat to the view delay at
       both corners. Sign-off of the top still reads the views as written.
     - ``make check-flat-timing``
     - open; flat hold is met on the layouts of ``newberg_mgi_route_6``
       (+0.059 ns slow, +0.013 ns fast), before the top's ECO, which did
       not finish
   * - L10
     - high
     - The tree builder moves each clock gate to the middle of its
       registers. At the top that left the enable of scenario bank 0's
       read-capture gate 2.5 mm long, and the enables of the correction
       unit's first multiply stage and the combiner's sum 0.9 and 0.7 mm,
       each driven by one small gate. The repeaters that the repair after the
       tree put on the first were rebuffer cells and went out with the chain
       removal, and the placement and global-route estimates read all three
       well under their limits, where sign-off's extraction read 6.4 and 4 ns
       of slew (``signoff_newberg_mgi_4``, ``signoff_newberg_mgi_5``).
     - Slew and load are repaired after the chain removal, and the repairs
       after it take no buffer out. The top's ECO sizes up each driver over
       its slew or load limit on the extraction, or buffers its net beside
       it (``flow/newberg_mgi/eco_loads.tcl``).
     - sign-off ``electrical`` at the top
     - open; bank 0's enable is repaired in the flow, the two shorter
       enables read 3.99 and 3.0 ns before the top's ECO, and after it the
       worst slew of the top is 2.89 ns at a diode at a partition's edge
       (``signoff_newberg_mgi_7``). With the correction unit mapped on its
       own, such an enable is the top's worst setup path before the ECO
       (-1.553 ns, ``signoff_newberg_mgi_9``): ``core_rst_n`` reaches
       ``u_correction/g_gate[5]`` through one ``nand3_1`` that drives
       323 fF with a 4.36 ns slew, and the gate's clock arrives 1.6 ns
       ahead of the launching register's. The ECO's buffer beside the
       driver left -1.445 ns on its estimate (``runs/newberg_mgi_route_10.rst``)
   * - L11
     - high
     - VSS drop at the top read 1.19% against 1.1% on both 10 and 14 um
       TopMetal2 straps, while VDD read 0.91%. The top's TopMetal1 stops
       short of the partitions, so current reaches a partition's pins only
       through a TopMetal2 strap that overlaps both, and only VDD had one
       (at the partitions' south ends). VSS reached the partitions through
       the channels' 4 um straps alone.
     - TopMetal2 straps of 16 um on a 51.19 um pitch: one VDD strap overlaps
       the band's TopMetal1 and the partitions' VDD pins, and one VSS strap
       the strip's TopMetal1 and the partitions' VSS pins, by 2 um or more.
       The channel straps are drawn 10 um wide. Grid variants on the routed
       layout of ``newberg_mgi_route_7`` read VSS 1.19% as built, 1.16%
       with a 0.9 um overlap (no via fits), 1.03% with the overlaps and
       0.96% with the channel straps.
     - sign-off ``ir`` at the top
     - fixed on the routed top of ``newberg_mgi_route_8`` before its ECO:
       VDD 0.787%, VSS 0.977%
   * - L12
     - medium
     - The partition's abstract carries no antenna values, so a top wire into
       a partition input, or from a partition output to a top gate, can
       break the antenna rule in the merged GDS while the router's check and
       sign-off pass (sign-off notes the partition's inputs as not checked).
     - Before the top's global route a diode goes beside each partition
       input and each top gate that a partition drives, 929 in all.
     - runs ``newberg_mgi_route_7`` and ``newberg_mgi_route_8``; no check
       of the merged GDS with a stricter antenna deck was run
     - open
   * - L13
     - high
     - Every datapath clock gate took the core reset into its enable, and
       the reset net reaches thousands of registers. The gate's clock arrives
       about 1.6 ns before its registers' clock, and the tree builder places
       the gate among its registers, far from its enable logic, so the
       reset path into a gate lost most of the cycle (L10, -1.553 ns into
       ``u_correction/g_gate[5]``). Taking the reset term through a flop on
       the same reset does not work on its own, because the gate then stays
       open one cycle after release. A write to one channel register in that
       cycle was seen to load every shadow register of the channel in a unit
       simulation of ``mgi_channel_regs``.
     - Each gate wrapper holds the flush term in its own flop beside the
       cell, and every caller drives it from the reset stage ahead of its
       registers' reset (``rst_n`` at the partition pin, ``core_stage_n`` at
       the top). The gates open and close in the same cycles as before, and
       the reset net is timed only into flops.
     - ``make bench``, ``make check-reset-states``; sign-off setup at the
       top
     - bench and reset states pass; no layout has been run with this RTL

Closure classes
---------------

The violations left after the first full pass, grouped by the stage that
owns them. Runs named here are in ``runs/runs.csv``, each with its record.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - C1
     - high
     - Skew inside the partition 0.809 ns at slow (gated groups from
       1.60 ns, ungated registers up to 2.46 ns) against 0.3 ns. The tree
       builder pads the ungated branches and SRAMs with 13 to 15 buffers and
       the big gated groups with 8 to 10, and routing moves the two ends
       apart by a further 0.17 to 0.33 ns.
     - Attempt 1: buffers 300 um apart, and leaf-by-leaf balancing after
       the tree (``flow/mgi_channel/cts_balance.tcl``). Attempt 2: the same
       balance on the extraction, in the partition's ECO, with no buffer
       on a register's clock pin and a full route after it.
     - ``runs/mgi_channel_cts_4.rst``, ``runs/mgi_channel_eco_7.rst``;
       ``make check-clock-arrival``
     - open: attempt 1 read 0.278 ns placed and 0.784 ns routed at slow
       (``mgi_channel_route_8``); attempt 2 took the skew from 0.486 to
       0.328 ns on the ECO's estimate and 0.452 ns slow and 0.224 ns fast
       once routed (``mgi_channel_eco_7``, flat check at the kit's RC
       corners), and ``clocks`` reads
       26 clock pins over 150 ps at typical (``signoff_mgi_channel_9``); 21
       in the clean-checkout build (``signoff_mgi_channel_10``). On the
       ECO's own extraction at typical the same 21 pins are 18 behind
       ``sg13g2_buf_16`` nets of 4 to 6 sinks spread over the shadow, apply
       and reflection registers (0.16 to 0.20 ns), two behind
       ``sg13g2_buf_8`` leaves and one behind a ``sg13g2_buf_4`` leaf that
       the balance chose (0.218 ns). Release run 2 (``signoff_mgi_channel_11``)
       reads 38 pins over 150 ps at typical, worst 224.0 ps, with the port
       register skew at 0.339 ns. Attempt 3: every slow pin sat behind a
       leaf up to 460 um from its sinks, since the tree builder makes no
       leaf buffers for most gated nets, so the tree hook puts a
       ``sg13g2_buf_8`` at the centre of each sink group more than 100 um
       from its driver (``runs/mgi_channel_route_14.rst``). Sign-off
       ``clocks`` then passes, worst clock pin 64.7 ps at typical
       (``signoff_mgi_channel_15``); the skew inside the partition is
       still 0.549 ns at slow against the plan's 0.3 ns, and the insertion
       1.97 ns against 1.4 ns, so the plan's window stays open. On the
       delivered ``mgi_channel_eco_18`` the flat check reads 0.624 ns
       inside each partition, with an insertion of 1.825 ns from its pin
       (F9). With the routed leaf balance of F9, ``mgi_channel_eco_22``
       (release run 9) reads 0.369 ns at slow on the ECO's own extraction,
       and ``make check-clock-arrival-partition`` 0.327 ns at slow and
       0.207 ns at fast, with an insertion of 1.685 ns from its pin
       (1.546 to 1.872 ns) against the plan's 1.4 +/- 0.15 ns
       (``clock_arrival_partition_release_9``). The skew meets the plan's
       0.3 ns at fast but not at slow, and the insertion stays above the
       plan's window
   * - C2
     - medium
     - Partition setup -0.179 ns from ``u_regs/amplitude`` into the direct
       path's multiplier, and six slews at the delay SRAM's ``A_DIN``
       (0.928 ns against 0.595). The path held a chain of 25 rebuffer
       cells (2.7 ns) that the ECO's setup repair had strung, and each slow
       ``A_DIN`` net was driven by a hold delay cell of the ECO 60 to 180 um
       from the pin.
     - Rebuffer chains of three or more are taken out after the ECO's
       repair (``REBUFFER_CHAIN_LIMIT``), and slew and load are repaired
       again after its hold repair.
     - sign-off ``slack`` and ``electrical`` at the partition
     - ``slack`` passes (setup +0.015 ns, hold +0.011 ns,
       ``signoff_mgi_channel_9``); open: one load, the fade table's
       ``A_DOUT[29]`` at 64.08 fF against 64. In the clean-checkout build
       (``signoff_mgi_channel_10``) setup passes by 0.171 ns, but two
       ``A_DIN`` slews are back (0.952 ns, a hold delay cell 230 um from
       the pin) and hold misses by 0.064 ns at fast on one scan link behind
       the ECO's clock split buffer (``runs/release_1.rst``). With clock
       splits along the longer side and SRAM inputs buffered after the hold
       repair, the ECO of the same routed partition read hold -0.013 ns on
       one other scan link and no ``A_DIN`` slew (``mgi_channel_eco_9``, its
       own extraction, ``runs/mgi_channel_eco_9.rst``). In release run 2
       (``531c9ac``, ``signoff_mgi_channel_11``) setup passes by 0.256 ns
       and no slew, load or fanout misses, but hold misses by 0.070 ns at
       fast on the same scan link behind a new split buffer, because the
       ECO repairs hold before its full route. A hold repair on the routed
       ECO (``flow/common/eco_hold.tcl``) put in three hold cells and read
       +0.032 ns on the ECO's extraction with no marker
       (``mgi_channel_eco_10h``, ``runs/release_2.rst``). The
       clean-checkout partition run at ``055afe6``, which includes it,
       passes ``slack`` and ``electrical`` (setup +0.217 ns, hold
       +0.062 ns at fast, ``signoff_mgi_channel_14``); with the leaf
       buffers of C1, hold at fast is +0.027 ns
       (``signoff_mgi_channel_15``)
   * - C3
     - medium
     - The partition's timing views carry one arc for each output, so the
       top times hold from the latest clock path.
     - None yet. The spread between the earliest and latest output paths
       follows the partition's port-register skew, which C1 narrows. The
       top's ECO keeps its 0.84 derate of the partitions' early delays
       until the flat check and the top's sign-off agree.
     - ``make check-flat-timing`` against the top's sign-off
     - open
   * - C4
     - high
     - Eight shorts and 15 LVS faults of net10524 against ``u_ch1``. The
       abstract does block Metal1 to Metal5 over the whole outline. The
       global route, with about 1,100 gcell edges of overflow, sent the net
       through gcells inside ``u_ch1`` (``route.guide`` holds its boxes at
       y = 1,497 to 1,533 um, under the partition's north edge at 1,546 um),
       and the detailed router could not leave them.
     - Layer adjustments of 0.1 on Metal3 and 0.05 on Metal4 and Metal5 at
       the top. On the layout of ``newberg_mgi_route_10`` they took the
       overflow from 1,276 gcell edges to 35, and the congested gcells
       inside a partition from 62 to none.
     - sign-off ``routing`` and ``lvs`` at the top
     - ``routing`` passes after the ECO of ``newberg_mgi_eco_14``
       (``signoff_newberg_mgi_11``), the VDD short of ``newberg_mgi_route_11``
       gone; ``lvs`` and ``drc`` pass when run again with the partition's
       report in its folder (``signoff_newberg_mgi_11drc``)
   * - C5
     - high
     - Flat skew 1.220 ns slow, top registers +0.26 to +0.90 ns from the
       partitions' registers; hold misses at the boundary.
     - The top's tree hook splits far leaf nets and fanout over 8, balances
       gated branches, ``axi_clk`` and leaf nets at both corners, and
       places the partition pins against the partition's mean register
       arrival timed from its netlist and SPEF.
       The top's ECO balances the top's leaves and the partition pins again
       on the extraction, and the partition's insertion is timed with its
       clock port driven as at the top (it read 0.34 ns long before).
     - ``runs/newberg_mgi_cts_11.rst``, ``runs/newberg_mgi_eco_14.rst``;
       ``make check-clock-arrival``, ``make check-flat-timing``
     - open. It was met on ``newberg_mgi_eco_14`` at the kit's RC
       corners: flat skew 0.664 ns slow and 0.346 ns fast, insertion
       4.421 ns, top registers -0.12 to +0.33 ns from the partitions' pins
       plus insertion, flat hold +0.096 ns slow and +0.032 ns fast; the
       partition pins stood 0.212 ns apart against 0.1 ns. The delivered
       ``newberg_mgi_eco_23`` on ``mgi_channel_eco_18`` misses it: 0.740 ns
       at slow, 0.347 ns at fast, insertion 4.703 ns (F9). No finished
       layout of the current design has a flat figure yet; the top ECO of
       release run 9 read 0.596 ns at slow before its routed repair rounds
       (``clock_arrival_flat_release_9``)
   * - C6
     - high
     - The core reset reached the gate enables (L10, L13).
     - Registered flush beside each gate (L13).
     - bench, mutants, ``make check-reset-states``; top sign-off setup
     - met at the top before its ECO: no enable among the 100 worst setup
       endpoints and none over the slew limit (``signoff_newberg_mgi_10``);
       in the partition three enables are among its 100 worst, at +0.38 to
       +0.53 ns
   * - C7
     - high
     - 1,098 gcell edges of overflow; 582 to 838 nets cross the strip's
       cuts, up to 376 of them inside the correction unit.
     - Crossing table by group (``runs/newberg_mgi_strip_crossings.rst``);
       the layer adjustments of C4.
     - global and detailed routing of the top
     - open: the ECO's full route of ``newberg_mgi_eco_14`` overflowed 112
       gcell edges and its detailed route ended without a marker; the
       correction unit's area is unchanged. The clean-checkout build's base
       global route overflowed 537 edges (221 on Metal3, 304 on Metal5),
       and its detailed route still had 2,215 markers after 10 passes, the
       later passes 14 and 21 minutes long (``runs/release_1.rst``). In
       release run 2 the base route overflowed 323 edges, but the ECO's full
       route after 1,277 changed cells overflowed 962, and its detailed
       route stood at 222 markers after 14 passes, 114 of them at the east
       end, where the AXI nets cross the 40 um between scenario bank 1 and
       the east edge and short against the bank and the supply on Metal4
       and Metal2 (``newberg_mgi_eco_17``, ``runs/release_2.rst``). With
       the AXI pins below bank 1 the host interface sits together at the
       east end, and on release run 2's synthesis and views the base global
       route has no overflow (3.10 m against 3.61 m), the base detailed
       route ends at 4 markers after its 6 passes, and the ECO's full route
       has no overflow and ends clean after 11 passes
       (``newberg_mgi_route_14``, ``newberg_mgi_eco_18``,
       ``runs/newberg_mgi_route_14.rst``); not yet in a clean-checkout
       run
   * - C8
     - high
     - Combiner pair sums -1.512 ns at sign-off. The path from
       ``capture[112]`` into ``pair[29]`` held five hold delay cells (3.6 ns
       at slow) from the global route's hold repair of 758 endpoints, and
       sign-off's fast-corner hold slack through them was +0.52 to +0.83 ns.
     - The capture and pair subtrees balanced at both corners (C5), so the
       hold repair has less to do (632 endpoints, 732 delay cells against
       1,045 on the global route of ``newberg_mgi_grt_11e``).
       The flow estimates and extracts at each corner's RC scale, as
       sign-off does (commit ``10be37c``).
     - sign-off ``slack`` at the top
     - open: -0.642 ns after the ECO of ``newberg_mgi_eco_14``
       (``signoff_newberg_mgi_11``), in the correction unit's final sum; the
       ECO had read +0.305 ns on its nominal estimates and -0.110 ns on its
       own nominal extraction, against sign-off's 1.12 times the
       capacitance at slow. In the clean-checkout build, the first layout
       with the scaling, the global-route stage's legalization after its
       repair moved every cell of the strip and took setup on the routed
       estimate from -0.756 to -3.55 ns; with only the changed cells free
       it read -0.92 ns (``e547fea``, ``runs/release_1.rst``). That build's
       top was stopped before its ECO. With the AXI pins below bank 1
       (C7) the ECO started from -0.200 ns on sign-off's extraction instead
       of -1.724 ns and ended at -0.317 ns on six host-interface paths
       (``signoff_newberg_mgi_12``); the routed repair after the ECO then
       read +0.195 ns at slow and hold +0.009 ns at fast
       (``newberg_mgi_eco_19``, ``signoff_newberg_mgi_13p``,
       ``runs/newberg_mgi_route_14.rst``). In release run 6 the routed
       repair ran twice with a 0.05 ns hold margin, since the first round's
       own route had left a register driving 187 fF at -0.060 ns in release
       run 5: setup +0.303 ns at slow and hold +0.058 ns at fast
       (``signoff_newberg_mgi_17``, ``runs/release_6.rst``). Not yet in a
       clean-checkout run. On the current RTL the host-interface paths
       came back: release run 7's top met func setup after its first
       routed round (+0.03 ns), but release run 9's ECO
       (``newberg_mgi_eco_27``) read -1.274 ns in func at slow after its
       full route (``flat_timing_release_9``), from
       ``u_axi/request_address[13]`` through ``u_regs``' address decode
       into ``u_seq/timer[8]``, on two unbuffered nets of 240 and 267 fF
       (1.24 and 2.60 ns of slew), and its first routed round reached
       -0.829 ns on placement estimates before the run was stopped. On
       the routed base of ``newberg_mgi_route_23`` these crossings read
       +0.42 ns on weak cells (a ``sg13g2_buf_2`` driving 272 fF), which
       the ECO's repair, at its 0.3 ns margin, left alone. The top's ECO
       hook now sizes up the slow drivers of the crossing paths and
       repairs them once with 1 ns more uncertainty between ``clk`` and
       ``axi_clk``; in a trial up to the ECO's legalization the worst
       ``axi_clk`` to ``clk`` path read +1.08 ns and ``clk`` to
       ``axi_clk`` +0.44 ns (``newberg_mgi_eco_28``,
       ``runs/newberg_mgi_eco_28.rst``). No full route of the top with
       the hook has finished
   * - C9
     - medium
     - 110 antenna nets, 50 slews, 8 loads, 3 clock roots at fanout 16 and
       19 clock pins over 150 ps at the top before its ECO.
     - Antennas repaired on the global route; root fanout and far leaves in
       the tree hook; enable slews through C6. After ``newberg_mgi_eco_14``:
       three diode-only antenna rounds after the ECO's detailed route, and a
       buffer beside every SRAM input on a net whose pins span more than
       250 um, since one weak cell drove both halves of bank 0's write data
       430 um apart.
     - sign-off ``antenna``, ``electrical``, ``clocks`` at the top;
       ``runs/newberg_mgi_eco_15.rst``
     - ``clocks`` passes at the top (``signoff_newberg_mgi_11``); after the
       ECO of ``newberg_mgi_eco_14``: 56 antenna nets, 29 slews
       (``u_scen_ram0``'s ``A_DIN``, worst 0.778 ns) and 9 loads. On the same
       routed layout the new ECO left no antenna net and one slew, with
       three SRAM outputs over their load on the diodes
       (``newberg_mgi_eco_16``, ECO's own extraction, no sign-off run).
       ``newberg_mgi_eco_18`` left one antenna net, nine slews at bank 0's
       ``A_BIST_DIN`` and one load; the routed repair buffers SRAM inputs
       over their slew limit on the extraction and takes one diode round,
       and left only 64.06 fF against 64 at bank 0's ``A_DOUT[18]``
       (``signoff_newberg_mgi_13p``). The ECO now buffers each SRAM output
       above 48 fF on the routed base (17 in release run 6), and a last
       stage each one above 56 fF on the finished ECO, since the full route
       took ``A_DOUT[26]`` to 64.51 fF (``signoff_newberg_mgi_16``); the
       output stage's layout has no slew, load or fanout over
       (``signoff_newberg_mgi_17``). Open until the top of a clean-checkout
       run is signed off
   * - C10
     - high
     - The top's ECO stalled in its antenna round's detailed route.
     - The ECO repairs antennas on its full global route first; it fails
       when markers remain and after ``ECO_TIME_LIMIT``. The stalled round
       had put in jumpers as well as diodes and rerouted 127 nets globally
       in a strip with 1,361 gcell edges of overflow; the top's rounds now
       put in diodes only.
     - ``runs/newberg_mgi_eco_12.rst``, ``runs/newberg_mgi_eco_14.rst``,
       ``runs/newberg_mgi_eco_15.rst``
     - open: ``newberg_mgi_eco_14`` ended its full route clean after 20
       passes, 62 minutes in all, and ``newberg_mgi_eco_16`` ended its full
       route and three diode-only rounds clean in 68 minutes with 4
       threads (5,149 and 310 markers after the rounds' first passes), but
       in release run 2 the ECO's detailed route passes grew to 13.6 and
       19.1 minutes at 222 markers, and the run was stopped in pass 15
       (``newberg_mgi_eco_17``); its time limit would have stopped it
       48 minutes later. On the layout with the AXI pins below bank 1 the
       ECO changed 461 cells instead of 1,277, kept its incremental route,
       and ended with no marker and one antenna net in 100 minutes with 8
       threads; one pass of its second diode round took 25.6 minutes on
       43 markers under the output pins (``newberg_mgi_eco_18``)
   * - C11
     - medium
     - Four control mutants change only how often clocks run while idle.
       Sign-off's bench may not reach inside the design, so it cannot see
       them.
     - Own check ``make check-idle-gates``: a monitor in every clock gate
       wrapper fails when a gate opens while the block is idle, judged from
       the top's ports. Mutant 99 is traced to no port.
     - ``make check-idle-gates``, ``make test-idle-gates-fault``;
       ``runs/mutants.rst``
     - the check passes on the current RTL and fails on its bad case; the
       four mutants stay listed
   * - C12
     - low
     - ``make test-power-fault`` was not run after the power check's VCD
       change.
     - Run on the layout of ``newberg_mgi_route_10``: both limits fail as
       intended (idle 105.6%, virus 15.4% of the workload). ``make
       own-check-faults`` now runs every own check's bad case on the
       finished levels.
     - ``make test-power-fault``; the bad cases of the BIST, power, scan,
       reset, idle-gate, layout and pin-table checks
     - run on the finished ECOs of ``newberg_mgi_eco_14`` and
       ``mgi_channel_eco_7``: each fails for its own reason (idle 105.2% and
       virus 13.8% of the workload; the stuck read bit fails the four delay
       lines and passes the other 10 SRAMs; the broken, swapped and stuck
       scan links; the two unreset outputs; the open direct-path gate;
       TM2.bR at 4 um, the tight flat SDC, the cut SPEF, the tight skew
       limit, the utilization bar; the pin off the edge, the pin without a
       shape, no ports). Not yet run on a clean-checkout build: no
       clean-checkout run has finished its top, so no own check on a
       layout and no bad case on one ran on any. The idle-gate check, which
       reads the RTL, passed and failed on its bad case in release run 9
       (``idle_gates_release_9``, ``idle_gates_fault_release_9``)

Faults found after RTL freeze
-----------------------------

Cases worked through the specification against the RTL and the layout after
the first sign-off runs. Each RTL fault has a bench test that fails on the
RTL before its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - F1
     - high
     - An apply with restart during an image tail, with no target after
       it: while the restart was armed, each tap fetched entries 0 to 3
       into the four lines that its running accumulator still read, so
       every tap word of the tail broke the fading formula (input time
       2697 of a two-tap case read sum (16921, -19253) against (19159,
       -19426)). Without that fetch, the first coefficients after a
       restart would be wrong instead.
     - The fading port keeps its own copy of entries 0 to 3, written with
       the table. A restart loads it into every tap's lines, and the fetch
       always serves the running accumulator. The 32-cycle exception after
       an arm is gone.
     - bench ``limits``, cases ``restart_rearm`` and ``restart_gap`` (first
       samples 0 to 31 cycles after the arm)
     - fails on the RTL before the fix (case ``restart_rearm``: sum
       17501,5738 against 14723,3984 at stimulus line 313) and passes after
   * - F2
     - medium
     - A core reset in mid-traffic: ``out_valid`` fell in cycle a + 5, but
       the output data parts kept their last values until a + 14, because
       only the valid bits of the combiner and the correction had a reset.
     - The correction's output register is cleared by the reset. The stages
       before it are flushed with zeros while their gates stand open during
       the 32-cycle minimum reset.
     - bench ``resets``, monitor of the output data while ``out_valid`` is 0
     - fails on the RTL before the fix (sum 25139,-19057 with
       ``out_valid`` 0) and passes after
   * - F3
     - high
     - ``CONTROL`` = 1 written during BIST set ``SEQ_RUN`` again after the
       BIST start had cleared it, so the sequencer ran on the destroyed
       banks once BIST ended (the case of R4 by another path).
     - A ``CONTROL`` write during BIST gets SLVERR and has no effect, as a
       table access does.
     - bench ``mbist``, second BIST with a ``CONTROL`` write
     - fails on the RTL before the fix (the ``CONTROL`` write answered
       OKAY and ``STATUS`` read 0x9 during BIST) and passes after
   * - F4
     - high
     - VSS was the outermost TopMetal2 strap on both edges, so the chip grid
       could not reach VDD at any tap, while sign-off fed VDD on the inner
       strap.
     - The outer strap is opened at each tap, and a VDD stub runs through
       the gap to the die edge. Sign-off's sources sit at the edge.
     - ``make supply-taps`` (fails on the grid before the fix); sign-off
       ``ir``, ``drc``, ``check-topmetal2``
     - ``make supply-taps`` fails on the grid before the fix ("the north
       tap at 743.68 um reaches only VSS") and passes on the floorplan
       after it. Fed at the stubs, VDD read 0.970% in release run 4
       (``signoff_newberg_mgi_14``, DRC clean) and 0.97% in release run 5
       (``signoff_newberg_mgi_15``), against 1.1%
   * - F5
     - medium
     - No tolerance was given for the skew between the ``clk`` and
       ``axi_clk`` pins, and the views hold no path between the two
       clocks, so chip timing cannot check it.
     - The func constraints keep 0.15 ns more uncertainty on each side of
       the paths between the two clocks, and the integration notes give
       the tolerance from the layout. The flow places without the
       reservation, which drew the AXI slave away from its pins, and
       repairs with it from the clock tree on.
     - ``make clock-pin-skew``; sign-off ``slack``
     - ``make clock-pin-skew`` on ``newberg_mgi_eco_23`` (release run 6):
       ``axi_clk`` may be 0.253 ns late and 0.245 ns early at fast, 0.648 ns
       and 0.733 ns at slow (0.211, 0.264, 0.496 and 0.772 ns on
       ``newberg_mgi_eco_21``); the integration notes give the fast figures
       as the tolerance. Placement without the reservation kept the AXI slave
       under its pins (median x 4,245 um in release run 4)
   * - F6
     - high
     - The VSS taps lay on the outer strap, 8.80 um inside the north edge
       and 3.78 um inside the south edge, so no chip line from outside the
       die could reach them, and sign-off fed VSS where none arrives. The
       supply-tap check took the outermost shape at each tap without asking
       whether it reached the edge. The gaps of F4 also split the VSS strap,
       so each VSS tap fed it one way only.
     - A 16 um VSS stub from the strap to the edge at each VSS tap, with
       sign-off's sources 5 um inside the edge. A TopMetal1 bridge under
       each gap joins the strap again, and the partitions' VSS pins are
       extended on TopMetal1 to the south strap; where an extension runs
       over a strap it shares that strap's TopVia2 array. The check fails
       where a rail's shape at a tap stops short of the edge.
     - ``make supply-taps``, ``make test-supply-taps``; sign-off ``ir``,
       ``drc``, ``check-topmetal2``
     - ``make supply-taps`` fails on release run 4's floorplan (10 faults,
       "VSS at x 3748.40 um on the north edge stops 8.80 um short of the
       die edge") and passes on the new one. Drop analysis of release run
       4's routed top with the grid edited in memory read VSS 1.83% with
       the stubs alone, 1.27% with the bridges and 0.92% with the pin
       extensions (limit 1.1%). Release run 5 built it
       (``newberg_mgi_eco_21``): sign-off read VSS 0.94% and VDD 0.97%
       (``signoff_newberg_mgi_15``), and ``make check-topmetal2``
       found no TM2.bR violation on its GDS, but its DRC failed with 240
       TopVia2 markers (TV2.a, TV2.b) where pin extensions put their own
       array 0 to 2.5 um from a band strap's on the south strap. With the
       shared arrays, release run 6 (``newberg_mgi_eco_22``,
       ``signoff_newberg_mgi_16``) was DRC clean and read VDD 0.97% and VSS
       0.95%
   * - F7
     - high
     - A table write cut by ``rst_n`` alone was answered SLVERR and still
       landed. With a reflection entry at A, a write of B to 0x7580 and
       ``rst_n`` low two cycles after AWVALID, the write got SLVERR and the
       entry read B after the release. The slave answered SLVERR as soon as
       ``core_in_reset`` rose, while the configuration master and the
       partition, which see the reset two and three cycles later, went on
       with the access. Fading entries and both scenario banks did the same
       for cuts 2 to 13 cycles after the write.
     - The host registers start nothing once ``core_in_reset`` is set. A
       channel access already issued is held until its ``cfg_ack`` has come
       or can no longer come, and is answered OKAY or SLVERR by that. The
       partition acknowledges a table write at the edge at which it reaches
       the SRAM, and ``cfg_ack`` and ``cfg_rdata`` have no reset, so an
       access cut before its ``cfg_ack`` has no effect (interface, Partition
       ports).
     - bench ``resets``, group "table access cut by core reset" (every cut
       from 3 cycles before the write to 16 cycles after its answer, on each
       table and bank, and the same for bank reads), and the SLVERR check of
       "core reset in transfer"
     - fails on the RTL before the fix ("CUT_REFL offset 2 phase 0: 7580
       reads 1bd9c30f after a write of 1bd9c30f answered SLVERR") and with
       the partition's register file of that RTL alone (fading entry at
       offset 4), and passes after it at both levels. Layout: the
       delivered top ``newberg_mgi_eco_23`` and partition
       ``mgi_channel_eco_18`` predate the fix. The partition of release
       run 9 carries its partition part and is SIGNOFF PASS
       (``mgi_channel_eco_22``, ``signoff_mgi_channel_25``, with
       equivalence, gate-level simulation and bench on its netlist); no
       top carrying it has finished
   * - F8
     - medium
     - A swap pending when the sequencer stopped took effect one edge after
       ``running`` fell, so one ``STATUS`` read showed 0x00000204 (stopped,
       swap pending, old bank at step 2) before 0x00000002. A host that
       polls bit 0 and then loads the idle bank could load the bank about
       to become active.
     - The swap goes with the stop itself, at the end of the update after a
       write of 0, at a write of 0 while idle and at BIST start, also when
       the swap is asked for in the cycle of the stop.
     - bench ``scenario``, groups "stop with swap pending" (120 stops, most
       timed into the end of an update, ``STATUS`` read back to back) and
       "stop by bist start"
     - fails on the RTL before the fix ("STATUS 00000204: stopped with a
       swap pending") and passes after it at both levels. Layout: the
       sequencer is in the top alone, and the delivered top
       ``newberg_mgi_eco_23`` predates the fix; no top carrying it has
       finished
   * - F9
     - high
     - Flat core-clock skew 0.740 ns at slow against 0.7 ns on
       ``newberg_mgi_eco_23`` with ``mgi_channel_eco_18``, 0.624 ns of it
       inside each partition, although ``newberg_mgi_eco_14`` had met it
       (C5). The partition's ECO balanced its clock leaves before its full
       route, on placement estimates of the changed nets; on sign-off's
       extraction the delay cells ahead of the two table SRAMs' clocks came
       out 0.35 to 0.4 ns late and ten phase-ramp registers 0.08 ns early.
     - The routed repair balances the leaves once more on the routed ECO's
       own extraction (``flow/mgi_channel/routed_leaves.tcl``): every leaf
       whose mean arrival at slow lies more than 0.15 ns from the median of
       all sinks is moved inside, a late one by faster cells in the chain
       ahead of it, an early one by a delay cell or a weaker leaf buffer.
     - ``make check-clock-arrival``; sign-off ``clocks`` at both levels
     - open. On the partition the repair holds: in release run 9 the
       routed leaf balance took the sinks of ``mgi_channel_eco_22`` to
       1.772 to 2.141 ns (0.369 ns at slow, 0.197 ns at fast, the ECO's own
       extraction), and ``signoff_mgi_channel_25`` passes ``clocks`` with
       a clock skew of 0.297 ns and a port-register skew of 0.175 ns at
       slow; the flat check's partition scope reads 0.327 ns at slow and
       0.207 ns at fast on it (``clock_arrival_partition_release_9``),
       against 0.624 ns on ``mgi_channel_eco_18``. No top finished on it
       within the run. On the top ECO's database after its full route,
       before its routed repair rounds and with the ECO's own extraction,
       ``make check-clock-arrival`` reads 0.596 ns at slow and 0.232 ns at
       fast, insertion 4.521 ns (``clock_arrival_flat_release_9``); no
       finished layout of the current design has a figure, and the
       delivered layout still reads 0.740 ns
   * - F10
     - medium
     - The partition's routed repair left one antenna net:
       the test enable of seven clock gates (``net17791``) read 536.9
       against 200 on Metal3 at ``u_image/u_param_gate``'s
       ``sg13g2_slgcp_1``, although a diode sat on another part of the net,
       and ``signoff_mgi_channel_23`` failed on ``antenna`` alone. The top's
       ECO ``newberg_mgi_eco_26`` ended its antenna rounds with one antenna
       net too, and the SRAM output stage after it failed on any antenna net
       once it had routed a buffer, so that net would have stopped the
       stage or reached sign-off.
     - A last stage on the finished ECO of each level (``make
       eco-antennas-LEVEL``, ``flow/common/eco_antennas.tcl``; the top's
       after its SRAM output stage) takes each gate pin that still breaks a
       rule off its net with an ``sg13g2_buf_8`` beside it, whose input has
       four times the gate area, routes the changed nets, and fails on any
       marker or antenna net left. The level's views are written after it.
     - sign-off ``antenna`` at both levels
     - partition: the stage buffered that one pin and left no marker and
       no antenna net (``mgi_channel_eco_21``); ``signoff_mgi_channel_24``
       passes ``antenna`` and every other check (release run 8). In
       release run 9 it found no net to repair on ``mgi_channel_eco_22``,
       and ``signoff_mgi_channel_25`` passes. Top: not yet run, since no
       top ECO of the current design has finished
