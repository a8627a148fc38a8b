Top ECO: the clk and axi_clk crossings of the host interface
=============================================================

The top ECO of release run 9 (``newberg_mgi_eco_27``) missed func setup by
1.274 ns at slow after its full route, from ``u_axi/request_address[13]``
through the address decode of ``u_regs`` into ``u_seq/timer[8]``, on two
unbuffered nets of 240 and 267 fF. Its build folder was not kept, so the
same class of path was followed through a new build of the current design,
stage by stage, on the functional constraints at the slow corner.

Where the slack goes
--------------------

The host interface sits at the east end under scenario bank 1, beside the
AXI pins, and the register file and sequencer west of the bank, so every
path between ``axi_clk`` and ``clk`` crosses about 1 mm of the strip.

.. list-table::
   :header-rows: 1

   * - database
     - worst ``axi_clk`` to ``clk`` path
     - parasitics
   * - top placement on the partition's placement views (``newberg_mgi_cts_12``)
     - +1.98 ns, ideal clocks
     - placement estimate, nominal capacitance
   * - the same after the tree
     - +1.19 ns
     - placement estimate, nominal capacitance
   * - ``newberg_mgi_route_23`` after its global route and repair
     - +1.26 ns
     - global route
   * - ``newberg_mgi_route_23``, sign-off's extraction before the ECO
     - +0.42 ns
     - extraction
   * - ``newberg_mgi_eco_27`` after its full route (release run 9)
     - -1.274 ns
     - the ECO's extraction

On the routed base the paths still pass, but on weak cells that no repair
touches while the slack is positive. The worst one, into
``u_regs/answer_rdata[15]``::

    2  0.272  0.711  0.583   5.440 v place11167/X (sg13g2_buf_2)
    3  0.059  0.507  0.804   6.244 ^ u_regs/_0799_/Y (sg13g2_inv_1)
    7  0.065  0.856  0.865   7.522 ^ u_regs/_0890_/Y (sg13g2_nor2_1)
                                     0.423   slack (MET)

The ECO's own repair leaves them alone, since its margin is 0.3 ns. Its full
route then takes every signal wire out and routes the level again with
little spare capacity (0.1 on Metal3, 0.05 above), and a weak cell on a
1 mm wire turns any detour into a large delay. We take that for the cause of
the 1.7 ns that release run 9 lost on these paths; the wires of that run
were not kept, so the detours themselves were not seen.

Trials
------

``newberg_mgi_eco_28`` ran the ECO's steps up to its legalization, before the
full route, on the routed base of ``newberg_mgi_route_23`` with sign-off's
extraction and the partition views of ``mgi_channel_eco_23``, three times,
with a report of the crossings after each step. The ECO script was a copy
with those reports and an exit before the reroute.

.. list-table::
   :header-rows: 1

   * - trial
     - worst ``axi_clk`` to ``clk`` after legalization
     - worst ``clk`` to ``axi_clk``
     - worst setup of the flow's constraints after the chain removal
   * - ECO as in release run 9
     - +0.42 ns (unchanged by every step)
     - +0.44 ns
     - -0.534 ns
   * - crossings repaired once with 1 ns more uncertainty (``50100d7``)
     - +0.66 ns
     - +0.44 ns
     - -0.652 ns
   * - the same, slow drivers sized up first (``6e4a97c``)
     - +1.08 ns
     - +0.44 ns
     - -0.652 ns

With the tighter crossings alone, ``repair_timing`` gained 0.16 ns and left
two ``sg13g2_buf_2`` cells driving 362 and 330 fF on the worst path. The
second trial sizes every cell on a crossing path that fails the tightened
constraint and whose output slew is over 0.4 ns at slow to four times its
drive first (19 cells), and the repair then goes on from there. The worst
path of the flow's constraints after the chain removal is not a crossing in
either trial.

Fix
---

The top's ECO hook (``flow/newberg_mgi/eco_loads.tcl``) raises the setup
uncertainty between ``clk`` and ``axi_clk`` by 1 ns over the value in the
functional constraints, sizes up the slow drivers of the failing crossing
paths, repairs setup once to the ECO's 0.3 ns margin, and puts the
constraints' values back before the ECO's own repair, so nothing tighter is
timed or written later. Only the top's ECO stage reads the hook.

What is not known yet
---------------------

These trials stop before the full route. Whether +1.08 ns is enough for
the full route, and the ``clk`` to ``axi_clk`` paths with their +0.44 ns,
is shown only by a whole ECO of the top (``newberg_mgi_eco_29``), which
had not finished when this record was written.
