Mutants that survive the bench
==============================

Sign-off's mutant check passes at both levels on the current RTL (top 26
of 30 and 15 of 20 control mutants at ``ebcc8f0``, partition 27 of 30 and 19
of 20 at ``949cc01``; see the last section). Sign-off draws a new sample
whenever the RTL changes, so the numbers in the sections before it belong to
the draws of earlier RTL. At commit ``4b51077`` the top caught 28 of 30 and
15 of 20 and the partition 28 of 30 and 20 of 20. Every survivor was run again outside sign-off: a copy of the bench against
sign-off's mutated netlist logged every top port in every cycle (outputs,
AXI, TDO and its enable, ``scan_out``) for all eleven bench runs and one
stress run, from all-zero and all-one starts. The stress run had bursts with
idle gaps over 256 cycles, the delay applied again during bursts (200, 3,
254, 0, 120, 17), a core reset while the line was stopped, and traffic with
``test_mode`` = 1 and ``scan_en`` = 0. The port traces matched those of the
unmutated design for every survivor but 96, which differed only in the last
setting. No check was added, because none of these changes shows at a port
or register that the specification defines.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - mutant
     - change
     - why the bench cannot see it
   * - 7 (top)
     - bank 0's BIST fail flag never sets (``u_scen_ram0.check_read``)
     - The flag sets only when a BIST read returns a wrong word, which the
       kit's SRAM model never does. Coverage leaves this compare out for
       the same reason.
   * - 12 (top), 23 (partition)
     - the phase ramp's stage-6 reset values
     - The stage is clocked for six edges by every valid image word, so the
       reset value is flushed before any valid word reaches the output, and
       invalid words carry zero data.
   * - 19 (partition)
     - the monopulse gate stays shut in reset unless a valid bit is set
     - It matters only if reset starts while the stage holds data with every
       valid bit low, a state that normal operation never leaves and that
       the bench cannot set.
   * - 90 (top)
     - ``u_ch3``'s reflection-table read capture clocks every cycle
     - The macro output moves only at an access, so the register holds the
       same value in the same cycles. Only power changes.
   * - 92 (top)
     - ``u_ch0``'s ``line_busy`` stuck at 1
     - The coefficient pipelines clock all the time. Only idle power changes.
   * - 93 (top)
     - ``u_ch3``'s run gate shut in reset while the line is stopped
     - The write pointer is not cleared, but the fill counter masks every
       word written before the run. Only power changes.
   * - 96 (top)
     - ``u_ch0``'s tap gate test enable loses ``test_mode``
     - It differs only with ``test_mode`` = 1 and ``scan_en`` = 0, which is
       neither specified mode.
   * - 102 (top)
     - ``u_ch1``'s gap counter never counts
     - The line never stops writing. Since D is at most 254, no word written
       before a stop is read after the restart, so only SRAM activity and
       idle power change.

In ``signoff_newberg_mgi_9`` (commit ``8cb4453``, the same RTL) mutant 99
survived as well, and the control mutants read 14 of 20 (at least 70% are
required).

Mutant 99 (``u_ch0.u_delay_ram``) loses the reset of the BIST compare
pipeline ``check_read``. The pipeline shifts in
``mbist_en & mbist_men & mbist_ren`` in every cycle, in reset or not, so its
start value is gone two cycles into the core reset. The only reader is the
fail flag, and the same reset clears that flag with priority, so nothing the
start value does in reset can reach ``mbist_fail``. In the reset cycles the
BIST controller is itself in reset and drives all three enables low, so at
release the pipeline holds zeros in both designs. No port can show the
mutant once the core reset has been held for its minimum of 32 cycles, and
no test was added. The earlier kill in ``signoff_newberg_mgi_bench_9`` has
no log left to trace.

Mutants 90, 92, 93 and 102 change only how often clocks run while the
block idles, which the idle power limit depends on. Sign-off's bench may not
look inside the design, and its mutants are simulated on a flattened netlist,
so no sign-off run can see them. ``make check-idle-gates`` was added to cover
them outside sign-off. It runs the top's idle, workload and sparse runs with
a monitor bound into every clock-gate wrapper, and fails when a gate of the
specification's clock-gate table opens while the block is idle. Mutant 93
opens the delay line's run gate whenever reset is released, 92 holds the
phase ramp and tap interpolation gates open, 90 holds ``u_ch3``'s
reflection-table capture open, and 102 keeps the delay line running.

``make check-idle-gates`` passes on the current RTL (520 idle cycles in the
idle run, 136 gates, no failure), and ``make test-idle-gates-fault`` fails as
it must, naming ``u_ch0.u_direct_path.u_gate`` open while idle. The check was
not run on the four mutants themselves, whose numbers belong to the RTL
before the registered flush.

Mutant counts
-------------

The sign-off bench and the RTL are unchanged by this work, so sign-off's
counts cannot move.

====================================  ============  ============  =========
run                                   all (of 30)   control       result
====================================  ============  ============  =========
``signoff_newberg_mgi_mut_before``    28 caught     14 of 20      PASS
``signoff_newberg_mgi_mut_after``     not finished  not finished  not run
====================================  ============  ============  =========

Before, the survivors were 7 and 12 (all) and 90, 92, 93, 96, 99 and 102
(control), with one other mutant (24) proved equivalent. The partition's
bench passes at the same commit (``--only lock,design,bench``).

Mutants of the registered flush
-------------------------------

The registered flush (design review L13) changed the RTL, so sign-off drew a
new sample. The bench runs on that RTL caught 26 of 30 and 19 of 20 at the
partition and 27 of 30 and 16 of 20 at the top, above both bars. Three of
the new survivors touch the flush: the partition's
``g_tap[0].u_tap.u_coef_gate.flush_held`` stuck at 0, the top's
``u_ch0 ... g_line[0].u_gate.flush_held`` stuck at 0, and the top's
``early_rst_n`` stuck at 0 at the monopulse former's gate, which holds that
gate open. A flush flop stuck at 0 leaves its group's registers uncleared
during reset until the group's first valid sample loads them, and a gate held
open only costs power. No port has been shown to see either, and they are
listed here as weaknesses, not traced further.

Mutants of the fault repairs F7 and F8
--------------------------------------

The repairs of design review F7 and F8 changed the RTL, so sign-off drew a
new sample at the top. The bench of ``949cc01`` caught 25 of 30 and 15 of 20
(83.3%, below the 85% bar; CI run of that commit in a fresh clone). The
survivors were 2, 7, 10, 13 and 23 (all) and 91, 92, 95, 99 and 103
(control). Two tests went into the ``resets`` run at ``ebcc8f0``: scenario
bank reads cut by ``rst_n`` alone at every offset, and an AXI reset alone
while a channel access waits behind an update, followed by a top register
access. With them the bench caught 26 of 30 and 15 of 20 (86.7% and 75%,
``signoff run --only lock,design,bench,coverage,mutants`` at ``ebcc8f0``),
coverage 99.58% of lines and 99.18% of branches. The partition's draw
caught 27 of 30 and 19 of 20 at ``949cc01``.

Each of the two targets was run by hand in a copy of the tree with the one
line changed: mutant 23 fails the new AXI reset group ("SLOPE_EL read then
UPDATE_PERIOD read, offset 0: UPDATE_PERIOD read answered OKAY with
00000000"), and mutant 2 passes all 16 runs.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - mutant
     - change
     - why the bench cannot see it
   * - 2 (top)
     - ``state == CHANNEL`` stuck at 1 in ``u_regs.hold``, so a granted
       scenario bank access is held through the core reset too
     - A bank write finishes in the cycle of its grant, so only a read can
       be held. The latest grant comes in the cycle before
       ``core_in_reset`` rises, and the read data returns two edges later,
       at the first edge that sees ``rst_n`` low. The design then answers
       SLVERR and the mutant OKAY with the stored word. The specification
       allows both for a read, which leaves the word alone.
   * - 7 (top)
     - bank 0's BIST fail flag never sets (``u_scen_ram0.check_read``)
     - As for mutant 7 above: the kit's SRAM model never returns a wrong
       word to a BIST read.
   * - 10 (top)
     - ``u_ch0``'s tap line gate ``flush_held`` stuck at 0
     - As for the flush mutants above: the line registers are loaded by
       the group's first valid sample before any reader uses them.
   * - 13 (top)
     - ``u_ch1``'s phase ramp quadrant reset value
     - As for mutant 12 above: the stage is flushed before a valid word
       reaches the output.
   * - 91, 103 (top)
     - ``u_ch0``'s ``line_busy`` held by a stuck term, ``u_ch1``'s gap
       counter never counts
     - Only how often clocks run while idle changes, as for the idle-power
       mutants above; ``make check-idle-gates`` covers this kind.
   * - 92 (top)
     - ``u_ch2``'s monopulse gate flush held on by a stuck
       ``early_rst_n``
     - The gate only stands open; only power changes.
   * - 95 (top)
     - ``u_ch0``'s tap line gate test enable loses ``test_mode``
     - As for mutant 96 above: it differs only with ``test_mode`` = 1 and
       ``scan_en`` = 0.
   * - 99 (top)
     - ``u_ch0.u_delay_ram``'s BIST compare pipeline loses its reset
     - As for mutant 99 above: the pipeline is refilled with zeros in the
       32-cycle reset.

Lost resets of the BIST march state
-----------------------------------

Each of ``element <= 3'd0``, ``checkerboard <= 1'b0`` and ``data <= 1'b0``
taken out of the BIST controller's reset (``rtl/mgi_mbist_ctrl.sv``) once
passed every bench run. The bench starts from zeros, so a register that only
the core reset clears shows only when a BIST is cut where it differs from its
reset value. In the design the next start after a cut runs the whole March
C- from ``up(w0)`` on the solid background.

The ``mbist`` run therefore ends with four cuts. Each starts BIST through the
TAP and pulses the core reset for 32 cycles at a fixed clk cycle after the
start: 1,600 and 1,601 cycles, in the solid background's ``down(r0,w1)``, and
4,160 and 4,161 cycles, in the same element of the checkerboard background.
The two cuts of a pair fall on the read of 0 and on the write of 1, so the
element, address, background, data bit and operation count each differ from
their reset values at some cut. A copy of the controller that prints its
state at the reset read element 3 and address 95 at every cut, data 0 and 1
at each pair, and checkerboard 0 and then 1. After each cut ``BIST_STATUS``
must read 0, and a second start must run the whole test and pass. Its done may
not come before 5,120 cycles (2 backgrounds, 10 operations on each of 256
words, one operation per cycle on a single-port SRAM), BIST may not still be
busy after 5,203 cycles, ``BIST_STATUS`` must show no fail flag and
``MBIST_STAT`` must read 0x0003.

==========================  =========================  ======================================  ======
design                      second start done after    first failing check                     result
==========================  =========================  ======================================  ======
RTL                         5,127 to 5,142 cycles      none                                    PASS
``element`` not reset       3,352 cycles               cut at 1,600: length, flags ``0x3FFF``  FAIL
``checkerboard`` not reset  2,581 cycles               cut at 4,160: length                    FAIL
``data`` not reset          after the whole test       cut at 1,601: flags ``0x3FFF``,         FAIL
                                                       ``MBIST_STAT`` 0xFFFD
==========================  =========================  ======================================  ======

The rows come from the bench built outside sign-off with
``scripts/bench_run.py`` (the RTL) and ``make test-bench-faults`` (the
faults), which applies each patch in ``tests/cases/bench_faults`` to a copy of
the controller and requires the ``mbist`` run to fail on the check named
above. CI runs that target. The cuts take the ``mbist`` run to about 52,000
cycles.

In ``signoff_newberg_mgi_bench_11`` (``0590390``) all 16 bench items passed
in 10.5 s of simulation over the eleven runs, and the mutant check caught 26
of 30 and 15 of 20 with the same survivors as at ``ebcc8f0`` (2, 7, 10, 13,
91, 92, 95, 99, 103), coverage 99.58% of lines and 99.18% of branches. The
partition's bench passed 14 of 14 items in ``signoff_mgi_channel_bench_11``
and caught 27 of 30 and 19 of 20, as at ``949cc01``. The idle-gate check,
which builds the same testbench but runs only its idle, workload and sparse
runs, was not run again.
