Release run 6
=============

Release run 6 laid the top out again with the shared TopVia2 arrays of
``13861cf`` and signed it off, with three changes to the top's ECO: every
SRAM output above 48 fF on the routed base gets a buffer before the full
route, the routed repair runs twice with a 0.05 ns hold margin, and a last
stage buffers SRAM outputs above 56 fF on the finished ECO. The partition
was not changed and kept its release run 5 layout and sign-off
(``mgi_channel_eco_18``, ``signoff_mgi_channel_21``, SIGNOFF PASS).

It ran on the 15-core machine with an empty HOME, in the clone of release
run 5 on its build folder, so every stage whose inputs had not changed was
kept by its content key: the partition to its finished views, and the top's
synthesis. The output stage and the last sign-off ran in a second clone on
a copy of that build folder, so that the first sign-off could read its own
layout to the end. This is not a clean-checkout ``make signoff``.

.. list-table::
   :header-rows: 1

   * - from (UTC)
     - commit
     - command
     - what it did
   * - 12-29 21:55
     - ``e87c39a``
     - ``make parasitics-newberg_mgi NUM_CORES=8``
     - the top's base (``newberg_mgi_route_19``) with the new grid and
       sign-off's extraction of it, to 22:28
   * - 12-29 21:58
     - ``e87c39a``
     - ``eco_hold.tcl`` run by hand a second time on release run 5's
       finished ECO, with ``ECO_ROUTED_HOLD_MARGIN=0.05``
     - the trial of the second routed round, to 22:14 (see Top)
   * - 12-29 22:05
     - ``e87c39a``
     - ``make check-idle-gates NUM_CORES=3``
     - failed: "build ran past 3600 s" (Verilator's C++ build, beside the
       two runs above)
   * - 12-29 23:53
     - ``d147c33``
     - ``make eco-newberg_mgi NUM_CORES=10``
     - the top's ECO with both routed rounds (``newberg_mgi_eco_22``), to
       00:50
   * - 12-30 00:50
     - ``d147c33``
     - ``signoff run signoff/newberg_mgi.toml -j 8``, ``make -k own-checks
       NUM_CORES=4``
     - the top's sign-off (``signoff_newberg_mgi_16``), to 01:57, and the
       own checks on ``newberg_mgi_eco_22`` beside it
   * - 12-30 01:16
     - ``8d94609``
     - ``make eco-outputs-newberg_mgi NUM_CORES=4`` (second clone)
     - the output stage (``newberg_mgi_eco_23``), to 01:25; the partition's
       routed extraction ran again first, since its folder had not been
       copied
   * - 12-30 01:36
     - ``8d94609``
     - ``signoff run ... --only parasitics,slack,electrical``
     - slack and loads on ``newberg_mgi_eco_23`` before the whole run
   * - 12-30 01:59
     - ``b943c93``
     - ``signoff run signoff/newberg_mgi.toml -j 10`` (second clone)
     - the top's sign-off of ``newberg_mgi_eco_23``
       (``signoff_newberg_mgi_17``)

Top
---

Placement, the clock tree and the global route came out as in release runs
4 and 5 (3,129,379 um of global route, setup and hold +0.09 ns after the
global-route repair, 8 markers after the base's detailed route). The grid
script's shared arrays left no two TopVia2 arrays closer than 1.06 um in
the routed base.

Trial. On release run 5's finished ECO (setup -0.060 ns, hold -0.024 ns at
slow on its own extraction), a second run of the routed repair with a
0.05 ns hold margin resized 3 cells, added 4 buffers and 3 hold buffers, and
its route and extraction read setup +0.175 ns and hold +0.134 ns at slow,
+0.061 ns at fast. The first round of that run had sized the same
correction-unit path to +0.195 ns on its extraction, but its route left the
launching register driving 187 fF through 1.18 ns of slew, so the ECO now
runs the routed repair twice.

The ECO began at setup -0.829 ns on sign-off's extraction, as in release run
5, and changed 662 cells, 17 of them buffers at SRAM outputs between 49.6
and 64.1 fF. Its full route and three antenna rounds ended with no marker
and no antenna net at setup -0.177 ns (5 endpoints) and hold -0.025 ns. The
first routed round sized 66 cells and added 7 buffers and 3 hold buffers:
+0.219 ns setup, +0.124 ns hold at slow and +0.057 ns at fast. The second
found one slew at bank 1's ``A_DIN[9]``, buffered it and ended at
+0.208 ns, +0.127 ns and +0.058 ns with nothing over a limit.

``signoff_newberg_mgi_16`` on ``newberg_mgi_eco_22`` met setup
(+0.303 ns at slow) and hold (+0.058 ns at fast), and its DRC found no
marker. It failed on one load, bank 0's ``A_DOUT[26]`` at 64.51 fF against
64 fF, a net under 48 fF on the routed base that the full route had
lengthened, and which the flow's extraction read at 64.5 fF with no
violation. It failed also on the pending rows that nothing fell under
any more, and on record (setup against -0.060 ns). The output stage
buffered ``A_DOUT[26]`` and ``A_DOUT[43]`` (58.2 fF), routed the two nets
again with no marker, and left the flow's slack unchanged; sign-off's
slack and loads on its layout then read setup +0.303 ns and hold
+0.058 ns with no load over.

======================  ==========================  ==========================
check                   release run 5 (``_15``)     release run 6 (``_16``)
======================  ==========================  ==========================
setup, slow             -0.060 ns (1 endpoint)      +0.303 ns
hold, worst             -0.024 ns at slow           +0.058 ns at fast
IR drop VDD             0.97%                       0.97%
IR drop VSS             0.94%                       0.95%
load                    ``A_DOUT[54]`` 67.55 fF     ``A_DOUT[26]`` 64.51 fF
DRC                     240 TopVia2 markers         clean
======================  ==========================  ==========================

``signoff_newberg_mgi_17`` on ``newberg_mgi_eco_23`` gave SIGNOFF PASS
newberg_mgi with 31 checks passed (frozen, rebuilt and faults not
applicable), from 01:59 to 03:01: setup +0.303 ns at slow, hold +0.058 ns
at fast, no slew, load or fanout over (the least load margin 12.2 fF, at a
register-file buffer), DRC clean in 3,646 s, LVS clean, IR drop VDD 0.97%
(11.7 mV) and VSS 0.95% (11.4 mV) fed at the supply taps, power 407.4 mW,
bench 16 of 16, mutants 90% and 75%. Its record check read
``runs/signoff.csv`` as renewed from ``signoff_newberg_mgi_16``; the
committed figures are since those of ``signoff_newberg_mgi_17`` (cell area
+29 um2, wire +40 um). The partition's whole run of release run 5
(``signoff_mgi_channel_21``, SIGNOFF PASS) stands under ``levels``.

Own checks
----------

The own checks on the netlists ran on ``newberg_mgi_eco_22`` beside
``signoff_newberg_mgi_16``: scan (four partition chains of 866 and 867
flops, top chains of 4,093, 4,097 and 92), reset states at both levels,
netlist BIST through the TAP on all 14 SRAMs (done after 5,386 cycles) and
the power ratio (idle 11.2%, virus 108.2% of the sustained workload) pass.

The own checks on the layout ran again on ``newberg_mgi_eco_23`` in the
second clone (``make -k check-flat-timing check-clock-arrival
check-utilization check-topmetal2 supply-taps``, then ``make
clock-pin-skew``, 02:17 onwards):

- flat timing passes in both modes at both corners: func setup +0.103 ns
  and hold +0.127 ns at slow (the worst setup path runs from the
  configuration master into ``u_ch0``'s register file), setup +2.669 ns and
  hold +0.058 ns at fast;
- flat clock arrival fails at slow: skew 0.740 ns against 0.7 ns, insertion
  4.703 ns; each partition 1.825 ns from its pin with 0.624 ns of skew; at
  fast 0.347 ns and 2.082 ns pass;
- utilization (partition 54.3% and 60.8%, top 57.2% and 68.2%), TM2.bR and
  the supply taps pass;
- ``make clock-pin-skew``: ``axi_clk`` up to 0.253 ns late and 0.245 ns
  early at fast, 0.648 ns and 0.733 ns at slow.

The idle-gate check failed at 23:05 on its own time limit ("build ran past
3600 s", Verilator's C++ build with 3 threads beside the top's flow), and
again at 03:40 in the own checks with 4 threads beside both sign-offs. It
passed in release run 4 (commit ``b3ad3da``) on
the same RTL and bench. Not run: the own checks' bad cases, the views and their read-back.
