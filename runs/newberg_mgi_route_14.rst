Top: AXI pins below scenario bank 1, and the axi_clk root
=========================================================

In release run 2 the top's ECO started from -1.724 ns of setup on
sign-off's extraction, where the global route's estimate had read
-0.24 ns, and its full route did not end (``newberg_mgi_eco_17``,
``runs/release_2.rst``). The worst paths on the extraction of the base
route (``newberg_mgi_route_12``) were all in the host interface::

    Startpoint: axi_awvalid (input port clocked by axi_clk)
    Endpoint: u_axi/request_address[7]$_DFFE_PP_
         1  342.9915    2.1650    2.0265    2.9927 ^ clock_delay12558/X (sg13g2_dlygate4sd3_1)
         4  560.6548    2.7479    1.7102   13.3296 v u_axi/_383_/Y (sg13g2_nand2_2)
         6  569.5427    0.9430    1.1295   17.0874 v u_axi/_393_/Y (sg13g2_inv_4)
                                           -1.7233   slack (VIOLATED)

The AXI pins stood on the east edge beside bank 1 (y = 1,610 to 1,755 um),
and the registers, sequencer, BIST controller and TAP that they serve sat
west of the bank, because under it global placement allows only a quarter
of the area. The host interface's own cells were spread between the two,
from x = 2,231 to 4,446 um (10% to 90% of its 511 cells), so its nets ran
up to 1.9 mm across the bank, and the 40 um between the bank and the edge
carried every AXI wire down from its pin. 114 of the 178 markers of the
ECO's detailed route were AXI nets shorted there against the bank and the
supply. The delay cells that balance ``axi_clk`` against ``clk`` stood at
its pin, and the last of them drove the 1.1 mm to the tree's root buffer.

Fix
---

- The AXI pins lie on the 100 um of east edge below bank 1, two Metal3
  tracks apart, and the JTAG and scan pins above them beside the bank
  (``flow/newberg_mgi/floorplan.tcl``, ``8133ba0``). The floorplan fails if
  the AXI pins need more edge than the strip has below the bank.
- A ``sg13g2_buf_16`` beside the ``axi_clk`` pin drives the wire to the
  root, and the root's delay cells go in beside the root buffer
  (``flow/newberg_mgi/cts_balance.tcl``, ``5200e12``).

``newberg_mgi_route_13`` is the pin change alone, from the floorplan on,
and ``newberg_mgi_route_14`` adds the root change from the tree on. Both
read the synthesis and the partition views of release run 2
(``mgi_channel_eco_10``) and ran with 4 threads in a worktree; the ECO
``newberg_mgi_eco_18`` of ``newberg_mgi_route_14`` ran with 8.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``newberg_mgi_route_12`` (release run 2)
     - ``newberg_mgi_route_13``
     - ``newberg_mgi_route_14``
   * - host interface cells, x at 10% and 90%
     - 2,231 and 4,446 um
     - 3,869 and 4,444 um
     - same placement
   * - global route overflow
     - 323 gcell edges
     - none
     - none
   * - global route wire
     - 3.61 m
     - 3.10 m
     - 3.10 m
   * - setup on the estimate, before and after the repair
     - -0.91 and -0.24 ns
     - -0.45 and +0.02 ns
     - -0.41 and +0.08 ns
   * - hold on the estimate after the repair
     - -0.18 ns
     - -0.01 ns
     - +0.06 ns
   * - base detailed route, 6 passes
     - 872 markers, 55 min (10 threads)
     - not run
     - 4 markers, 45 min (4 threads)
   * - setup on sign-off's extraction before the ECO
     - -1.724 ns, 650 endpoints
     -
     - -0.200 ns, 31 endpoints
   * - slew and load misses before the ECO
     - 44 and 31
     -
     - 3 and 3

ECO
---

The ECO of ``newberg_mgi_route_14`` (``newberg_mgi_eco_18``, 8 threads,
100 minutes) repaired on sign-off's extraction without leaving its
incremental global route, and then routed the level again in full as the
top always does::

    ECO before slow: worst setup slack -0.200 ns, worst hold slack 0.141 ns
    ECO before fast: worst setup slack 2.436 ns, worst hold slack 0.009 ns
    ECO after the chain removal slow: worst setup slack 0.248 ns, worst hold slack 0.259 ns
    ECO changed 461 cells and removed the wires of 0 of 958 touched nets
    ECO global route: 0 guides of 0 nets run inside a hardened block
    ECO detailed routing left 0 markers and 1 antenna nets
    ECO after slow: worst setup slack -0.317 ns, worst hold slack 0.109 ns
    ECO after fast: worst setup slack 2.405 ns, worst hold slack 0.010 ns

.. list-table::
   :header-rows: 1

   * - figure
     - ``newberg_mgi_eco_17`` (release run 2)
     - ``newberg_mgi_eco_18``
   * - cells changed by the repair
     - 1,277, repair stopped with GRT-0703
     - 461
   * - full global route overflow
     - 962 gcell edges
     - none
   * - detailed route
     - 41,149 to 222 markers in 14 passes, stopped in pass 15
     - 22,580 to 0 markers in 11 passes
   * - antenna rounds
     - not reached
     - 123, 19 and 7 diodes, each route clean; 1 net left
   * - setup and hold after, ECO's own extraction
     - none
     - -0.317 ns (6 endpoints) and +0.010 ns at fast

The second antenna round's last detailed pass took 25.6 minutes on 43
markers, most of them in the correction unit under the output pins
(x = 1,900 to 2,000 um, y = 1,700 to 1,750 um). The full route, which the
repair's estimates do not see, still takes 0.56 ns of setup, from +0.248 to
-0.317 ns.

Repair on the routed ECO
------------------------

Sign-off of ``newberg_mgi_eco_18`` (``signoff_newberg_mgi_12``, a whole run
with ``--record``, 8 threads, started 07:36 UTC) had not ended when this
record was written, since its DRC decks were still running after two
hours; the figures below are the lines that it had printed, and its DRC,
LVS and record are not known. It read the ECO's own figures: setup -0.317 ns at slow on
6 of 6,108 endpoints, all into the host interface (worst
``u_regs/state[2]`` into ``u_axi/bresp[0]``), nine slews at bank 0's
``A_BIST_DIN`` pins (0.631 ns against 0.595), one load
(``u_scen_ram1/rdata[52]``, 328.8 fF against 300) and one antenna net at
1.008 times the ratio; hold, clocks, routing, IR drop and power pass.

The ECO's routed repair (``flow/common/eco_hold.tcl``, which the partition
already ran for hold) now also takes slew, load and setup where a level sets
``ECO_ROUTED_SETUP_MARGIN`` (``9c35922``). It reads the ECO's database and
extraction, buffers each SRAM input over its slew limit beside the pin,
sizes up each other driver over its load limit, repairs design and setup on
placement estimates of the nets that it changes, routes only those nets and
takes one diode round. Three runs on copies of the ECO's output, 6 threads:

.. list-table::
   :header-rows: 1

   * - run
     - margin
     - cells changed
     - result on the ECO's extraction
   * - first
     - 0.1 ns, no SRAM pin buffers
     - 21
     - the diode round's detailed route stopped with ``DRT-0352`` (its
       reroute lacked ``-allow_congestion``)
   * - second
     - 0.1 ns, no SRAM pin buffers
     - 21
     - setup -0.073 ns, 9 slews and 1 load left, no antenna net
   * - ``newberg_mgi_eco_19``
     - 0.3 ns
     - 65 (9 SRAM pin buffers, 1 flop sized up, 13 buffers, 46 sized up)
     - setup +0.043 ns, hold +0.009 ns at fast, no slew, load, marker or
       antenna net; 11 minutes

The detailed route of the changed nets went from 1,191 markers to none in
four passes, and the diode round (2 diodes) from 25 to none in two.
Sign-off's timing, electrical, antenna, routing and clock checks on that
layout (``signoff_newberg_mgi_13p``, ``--only``, into its own folder)::

    FAIL  antenna      1 of 2 items passed
            fail pending/*: nothing fails under the pending row newberg_mgi:antenna: remove the row
    OPEN  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_scen_ram0/u_macro/A_DOUT[18] 64.06 fF (at most 64)
    FAIL  slack        42 of 43 items passed
            fail pending/*: nothing fails under the pending row newberg_mgi:slack: remove the row
    PASS  clocks       22 of 22 items passed
    PASS  routing      6 of 6 items passed
    figures: wire_length_um=2.6766e+06 period_ns=7.14 setup_slack_ns=0.19544 hold_slack_ns=0.008791

Setup is met by 0.195 ns and hold by 0.009 ns. The one miss left is a load
of 0.06 fF over the SRAM output's limit at ``A_DOUT[18]`` of bank 0, which
the repair's own extraction read under the limit. The pending rows for
``slack`` and ``antenna`` were removed and the ``electrical`` row narrowed
to that pin.

What was not run
----------------

- No whole sign-off of ``newberg_mgi_eco_19``: IR drop, power and the
  function checks were read on ``newberg_mgi_eco_18`` only, and DRC and
  LVS on neither layout (the run on ``newberg_mgi_eco_18`` had not ended).
- The top's rows of ``runs/signoff.csv`` are not renewed, so the next
  whole run of the top will fail ``record`` until they are.
- The top's IR drop read 0.17% and 0.20% on ``newberg_mgi_eco_18``,
  against 0.82% and 1.012% on ``newberg_mgi_eco_14``; the cause of the
  fall has not been looked into.
- No own check (flat timing, clock arrival, BIST, scan, power ratio) on
  either layout.
- The partition views are those of release run 2, not of the partition
  with the leaf buffers (``mgi_channel_route_14``); the top has not been
  built on those.
- None of these layouts comes from a clean checkout.
