Rebuffer chains taken out, and a split sum withdrawn
====================================================

The worst setup path of ``signoff_newberg_mgi_3`` (-3.289 ns, into
``u_correction/g_difference[0].real_quarter[29]``) ran through 25 buffers in a
row, each driving only the next, all within 40 um of each other::

     1    3.8996    0.0462    0.2135   10.0032 v u_correction/rebuffer13733/X (sg13g2_buf_1)
     1    3.9848    0.0367    0.1094   10.1126 v u_correction/rebuffer13732/X (sg13g2_buf_1)
    ...
     1    5.1842    0.0345    0.1225   13.3866 v u_correction/rebuffer13707/X (sg13g2_buf_2)

About 3.5 ns of that path was these cells. The setup repair after the tree
had strung 25 such chains of 3 to 33 cells in the correction unit, and the
repair after global routing one more of 47 cells. Taking them out of that
run's tree database raised its worst setup slack from -1.58 to -0.39 ns at
the placement estimate. ``flow/common/rebuffer_chains.tcl`` now removes
every chain of three or more, after the tree's repair at the top, and setup
is repaired once more without new buffers. After global routing the same
removal left nets whose routes missed their new pins (GRT-0267), so that
repair inserts no buffers at the top (``GRT_REPAIR_TIMING_ARGS``).

Two more changes went in ahead of the tree's repair. Delay cells follow each
clock gate whose registers arrive more than 0.1 ns before the top
registers' mean (three gates in the run below, the correction unit's first
multiply stage among them). The top's TopMetal2 straps are 14 um wide
instead of 10, for the VSS drop.

Run ``newberg_mgi_route_5`` (commit 57032bf) also carried a split of the
correction unit's quarter sum over the stage that only delays (commit
0f43517, bench, coverage and mutants passed on it). Its global routing
needed far more wire than any run before, and detailed routing did not
converge, so it was stopped after six passes. The same flow on the frozen
RTL, run ``newberg_mgi_route_6`` (commit 70ccffd), routed clean. The split
was withdrawn (design review L8).

.. list-table::
   :header-rows: 1

   * - figure
     - ``newberg_mgi_route_4``
     - ``newberg_mgi_route_5`` (split sum)
     - ``newberg_mgi_route_6``
   * - global-route demand, wire
     - 365,702
     - 430,869, 3.88 m
     - 362,302, 3.18 m
   * - global overflow (gcell edges)
     - 264
     - 5,042
     - 332
   * - detailed routing
     - 0 markers after 7 passes
     - 4,914 markers after 6 passes (stopped)
     - 0 markers, 18 minutes
   * - rebuffer chains taken out after the tree
     - none
     - 9 chains, 173 cells
     - 18 chains, 251 cells
   * - worst setup after the tree (estimate)
     - -1.58 ns
     - -1.17 ns
     - -0.56 ns
   * - worst setup after global routing (estimate)
     - -2.26 ns
     - -1.99 ns
     - -0.98 ns

The partition clock pins came within 0.023 ns of their target, and axi_clk
within 0.024 ns of clk, as in ``newberg_mgi_route_4``.

What the tree's repair does to setup is not understood in full. In
``newberg_mgi_route_6`` its setup pass ended at -1.131 ns, the hold pass
that follows inserted 605 buffers (most on scan paths and at the SRAM
inputs), and after legalization, which moved cells by up to 179 um, the
worst setup read -1.49 ns. In ``newberg_mgi_route_5`` the same sequence went
from -0.171 to -4.14 ns. The chains were removed from that state.

The routed top then went through its ECO on sign-off's extraction (see the
record of the fourth sign-off round).
