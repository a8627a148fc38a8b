Top ECO with the clock balance on the extraction
================================================

The top's ECO of ``newberg_mgi_route_11`` ran twice this round. Both runs
started from the routed database with its 192 clashing clock nets renamed
(``6_final_renamed.odb``, see ``runs/newberg_mgi_route_11.rst``) and read
sign-off's extraction of that database (``signoff_newberg_mgi_10``). The
partition views were those of ``mgi_channel_route_10`` before its ECO, the
views that the route was built on.

First run, without a clock balance
----------------------------------

``newberg_mgi_eco_13`` ran the ECO as committed at ``3b94453``. On sign-off's
extraction its repair took setup from -1.039 to -0.194 ns and hold from
-0.037 to +0.106 ns (ECO estimate), with 196 cells sized up, 65 buffers
and 53 hold cells put in, and took the slews from 76 to 6 and the loads from
15 to 4. The full route that follows every top ECO overflowed 151 gcell
edges; antenna repair on its global route took 101 nets to none with 22
diodes. The detailed route came down to two markers in 16 passes and was
stopped there, because the clock balance below was ready::

    [INFO DRT-0199]   Number of violations = 27665.
    [INFO DRT-0199]   Number of violations = 11093.
    [INFO DRT-0199]   Number of violations = 822.
    ...
    violation type: Short
        srcs: net:u_correction/_02820_ net:VDD
        bbox = (1522.4350, 1693.2950) - (1522.6350, 1693.5850) on Layer Metal2

This is the short of ``newberg_mgi_route_11`` again, at the same place. Pin
``B1`` of ``u_correction/_25823_`` lies 2 um beside the via stack that joins
a TopMetal1 VDD strap (x = 1,520.2 to 1,524.2 um) to the Metal1 rail at
y = 1,693.44 um, and two complete routes left the net shorted to it. The
ECO's marker rounds now move a cell whose pin lies within 3 um of a short
to a supply 6 um along its row, away from the short, before its nets are
routed again, and the top takes one such round (commit ``9d28f21``).

Clock balance
-------------

On sign-off's extraction the top's clk sinks spread from 3.731 to 4.353 ns
at the slow corner, and the flat check put the partitions' registers 0.24
to 0.85 ns before them. Two causes showed in the logs:

- The tree hook had balanced the top's leaves on placement estimates, and
  routing moved them apart, as inside the partition.
- The hook timed the partition's insertion with the partition's own SDC,
  whose clock port has the 4x driving cell of every input. That read
  1.94 ns at the slow corner, against 1.60 ns from the partition's pin to
  its registers in flat timing, so the hook placed the partitions' clock
  pins 0.34 ns too early. The partition's port is now driven by the 16x
  buffer that drives it at the top (1.69 ns).

The ECO now balances the top's clk leaves on the extraction in the way that
the partition's ECO does (``flow/newberg_mgi/eco_loads.tcl``): a delay
buffer comes out above leaves that are late on average, delay cells go in
ahead of early leaf buffers, and each partition's clock pin gets the delay
cells that bring it nearest to the top's mean less the partition's
insertion. A first test on this layout removed every buffer of the level,
because ``remove_buffers`` was given the unescaped name of a bracketed
instance, matched nothing and then took every buffer. Buffers are now removed
only as objects found by their database name (``remove_buffer`` in
``flow/common/clock_leaves.tcl``).

Second run
----------

``newberg_mgi_eco_14`` ran at commit ``5382abb`` with 8 threads and took 62
minutes::

    ECO top clk sinks before the balance, slow: 2522 from 3.731 to 4.353 ns, mean 3.931, skew 0.622 ns
    ECO removed 19 delay buffers above late top leaves, 17 nets rejoined
    ECO inserted 119 delay cells ahead of early top leaves
    ECO top clk sinks after the leaf balance, slow: 2522 from 3.634 to 4.101 ns, mean 3.928, skew 0.468 ns
    ECO partition clock pins target slow 2.237 fast 0.884 ns (insertion slow 1.694 fast 0.833)
    ECO u_ch0 clk: -0.335 ns from its target before, +0.080 ns after 2 delay cells
    ECO u_ch3 clk: -0.395 ns from its target before, +0.166 ns after 1 delay cells
    ECO after the chain removal slow: worst setup slack 0.305 ns, worst hold slack 0.162 ns
    Total          1011940        381132           37.66%             3 /  1 / 112
    ECO detailed routing left 0 markers and 56 antenna nets
    ECO after slow: worst setup slack -0.110 ns, worst hold slack 0.096 ns

The full route overflowed 112 gcell edges, and the detailed route ended
clean after 20 passes without a marker round. Antenna repair on the global
route took 84 nets to none, but 56 nets broke the rule on the detailed
wires, and the top takes no antenna round after its detailed route.

TBD sign-off and own checks.
