Mutants that survive the bench
==============================

Sign-off's mutant check passes at both levels (top 28 of 30 and 15 of 20
control mutants, partition 28 of 30 and 20 of 20, at commit ``4b51077``).
Every survivor was run again outside sign-off: a copy of the bench against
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
required):

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - mutant
     - change
     - why the bench cannot always see it
   * - 99 (top)
     - ``u_ch0``'s delay SRAM BIST compare pipeline (``check_read``) is not
       cleared in reset
     - The pipeline takes a new read flag every cycle, so a start value
       leaves it two cycles after reset, while no BIST runs; it could only
       show if a wrong word were compared then, and the kit's SRAM model
       never returns one. It was caught in ``signoff_newberg_mgi_bench_9``
       and not here. Why was not traced: the bench starts from random
       states, which is one possible cause. It was not run at the ports
       outside sign-off as the others were, and is listed as a weakness.

Mutants 90, 92, 93 and 102 change only how often clocks run while the
block idles. The bench observes ports alone, and ``make check-power``,
which compares idle power with the 15% limit, was not run on them. Catching
them would take a check of clock activity while idle, which the project
does not have. This is a known weakness of the verification.
