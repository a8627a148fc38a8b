Clean-checkout make signoff, release run 2
==========================================

The second clean-checkout ``make signoff`` ran at commit ``531c9ac`` in a
fresh clone of the repository with an empty build folder, as
``make signoff NUM_CORES=10 SIGNOFF_JOBS=2`` with an empty HOME, on the
15-core machine. It started at 21:48 UTC on 2026-12-27 and was never
restarted, so every stage and every check below comes from that one commit.
Commit ``4df5702`` changed only ``signoff/pending`` after the partition's
sign-off (below); the run itself read the pending list of ``531c9ac``.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - stage
     - level
     - from (UTC)
     - to
     - note
   * - synthesis to final
     - partition
     - 21:48
     - 22:24
     - global route -1.55 ns before its repair; detailed route 17 minutes,
       no marker
   * - ECO
     - partition
     - 22:25
     - 23:00
     - includes the views of the three corners
   * - sign-off
     - partition
     - 23:00
     - 23:33
     - ``signoff_mgi_channel_11``
   * - floorplan to global route
     - top
     - 23:02
     - 23:21
     - global route overflow 323 gcell edges (100 on Metal3, 221 on
       Metal5); setup -0.24 ns on its estimate after the repair
   * - base detailed route
     - top
     - 23:21
     - 00:16
     - 6 passes, 37,611 to 872 markers, as the ECO routes the level again
   * - ECO
     - top
     - 00:24
     - 02:36
     - stopped by hand in the 15th pass of its detailed route, with 222
       markers left after passes of 13 and 19 minutes; no top sign-off,
       no own check and no views followed

Partition: ``signoff_mgi_channel_11``
-------------------------------------

The partition's stages are those of the previous run with the ECO's clock
splits along the longer side and its SRAM inputs buffered after the hold
repair (``runs/mgi_channel_eco_9.rst``). The ECO read, on its own
extraction before and after::

    ECO before fast: worst setup slack 1.630 ns, worst hold slack -0.052 ns
    ECO split the 13 loads of clknet_3_7_0_u_regs\/g_shadow\[0\].shadow_clk into 2 groups
    ECO buffered 235 SRAM input pins after the repair
    ECO detailed routing left 0 markers and 0 antenna nets
    ECO after fast: worst setup slack 1.628 ns, worst hold slack -0.070 ns

Sign-off, whole run::

    SIGNOFF FAIL mgi_channel (not signed off): 27 passed; failed: electrical; open: slack, clocks; not applicable: frozen, rebuilt, levels, faults

``electrical`` failed only on its pending row: every slew, load and fanout
passed (worst ``u_delay_ram/u_macro/A_MEN`` at 0.540 ns against 0.595 ns),
and sign-off asks for a row with nothing under it to be removed. The SRAM
input buffers took the ``A_DIN`` slews away. With that row removed
(``4df5702``) the same layout was signed off again in a run of its own
(``signoff_mgi_channel_11p``, 4 threads, into its own folder)::

    SIGNOFF OPEN mgi_channel (not signed off): 28 passed; open: slack, clocks; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - ``signoff_mgi_channel_10`` (``e547fea``)
     - ``signoff_mgi_channel_11`` (``531c9ac``)
   * - setup, slow
     - +0.171 ns
     - +0.256 ns
   * - hold, fast
     - -0.064 ns, 3 endpoints
     - -0.070 ns, 1 endpoint (-0.024 ns at typical)
   * - slews over the limit
     - 2 (``A_DIN``, 0.952 ns)
     - none
   * - clock pins over 150 ps, typical
     - 21, worst 218.0 ps
     - 38, worst 224.0 ps (``u_refl_ram/check_odd[1]``)
   * - port register skew, slow
     - 0.337 ns
     - 0.339 ns
   * - IR drop, VDD and VSS
     - 0.074% and 0.098%
     - 0.069% and 0.092% (1.1 mV)
   * - power, virus run, typical
     - 84.3 mW
     - 84.6 mW
   * - record
     - failed, setup moved
     - passes
   * - DRC, LVS, antenna, routing
     - pass
     - pass

The hold miss is the same case as before, on the same group, with another
split buffer::

    clkbuf_3_7_0_u_regs/g_shadow[0].shadow_clk/X (sg13g2_buf_16)  0.8378
    clock_split16030/X (sg13g2_buf_16)     194.13 fF  0.1722      1.0101
    u_regs/g_shadow[0].value[4]$_DFF_P_/CLK      0.1204  0.0605   1.0706
                                          -0.0705   slack (VIOLATED)

The ECO's hold repair runs before its full route, on estimates of the nets
that it changed, and the route then puts this capture clock 0.23 ns late.
The split along the longer side did not help here, because the group's
loads lie close together and the split buffer itself adds the delay. The
fix is a hold repair on the routed ECO (below).

Routed hold repair of the partition
-----------------------------------

``flow/common/eco_hold.tcl`` (commit ``3c853f5``, not part of this run)
repairs hold once more after the ECO, in a session of its own, on the
database that the ECO writes ahead of its extraction and on the ECO's own
SPEF. A first version inside the ECO's session stopped with
``[ERROR EST-0104] inconsistent parasitics state`` after the extraction,
and a detailed route of the finished database stopped with
``[ERROR DRT-1010] Unsupported non-orthogonal wire``, because extraction
leaves the wires unfit for another route. The repair legalizes only its
new cells and routes only their nets.

On the ECO of this run (``mgi_channel_eco_10h``, 4 threads, 12 minutes)::

    ECO hold, routed fast: worst setup slack 1.628 ns, worst hold slack -0.070 ns
    ECO changed 3 cells and removed the wires of 0 of 6 touched nets
    ECO hold: detailed routing left 0 markers and 0 antenna nets
    ECO hold, after fast: worst setup slack 1.628 ns, worst hold slack 0.032 ns

The wires of the six nets were already gone when the repair returned,
since the incremental global route drops them, so the detailed route
connected them from new guides. Sign-off of that layout
(``signoff_mgi_channel_12h``, whole run, 4 threads) read:

.. list-table::
   :header-rows: 1

   * - check
     - ``signoff_mgi_channel_11``
     - ``signoff_mgi_channel_12h``
   * - setup, slow
     - +0.256 ns
     - +0.256 ns
   * - hold, fast
     - -0.070 ns
     - +0.001 ns
   * - hold, typical
     - -0.024 ns
     - +0.048 ns
   * - clock pins over 150 ps, typical
     - 38, 224.0 ps
     - 38, 230.8 ps
   * - every other check
     - pass, ``electrical`` on its stale row
     - pass; ``slack`` fails only because its pending row now has nothing
       under it

Sign-off's extraction read 0.031 ns less hold than the ECO's after the
repair, so the partition's margin is now 0.06 ns (``b3c6f75``).

The committed scripts were then run as a whole partition ECO on the same
routed partition (``mgi_channel_eco_11r``, variant beside the build, 4
threads, 73 minutes), since the two ECO scripts now share their procedures
(``flow/common/eco_nets.tcl``). The ECO itself ended as in the run, with
hold at -0.085 ns at fast on three endpoints, and the routed repair put in
24 cells and read +0.060 ns, with no marker and no antenna net. Its
sign-off (``signoff_mgi_channel_13r``, 10 threads) read setup +0.367 ns,
hold +0.060 ns at fast and +0.116 ns at typical, and 20 register clock
pins over 150 ps at typical (worst 215.3 ps)::

    SIGNOFF FAIL mgi_channel (not signed off): 27 passed; failed: slack, record; open: clocks; not applicable: frozen, rebuilt, levels, faults

``slack`` fails only on its pending row, which now has nothing under it,
and ``record`` because setup moved from the recorded +0.171 ns to
+0.367 ns. DRC, LVS, antennas, routing and IR drop pass. Neither of these
layouts comes from a clean-checkout run, so the pending rows stay as that
run left them.

Top
---

The top's base global route ended with 323 gcell edges of overflow (100 on
Metal3, 221 on Metal5) and setup at -0.24 ns on its estimate after the
repair. The base detailed route ended after its 6 passes in 55 minutes
with 872 markers, as intended, since the ECO routes the level again.

On sign-off's extraction of that route the ECO started from much worse
timing than the global route's estimate had shown::

    ECO before slow: worst setup slack -1.724 ns, worst hold slack 0.029 ns
    ECO before: 650 setup and 31 hold violators, 44 slew and 31 capacitance violations
    ECO after the chain removal slow: worst setup slack -0.340 ns, worst hold slack 0.186 ns
    ECO changed 1277 cells and removed the wires of 358 of 2732 touched nets
    ECO global route: 168 guides of 26 nets run inside a hardened block

Its full global route overflowed 962 gcell edges (192 on Metal2, 339 on
Metal3, 105 on Metal4, 326 on Metal5), three times the base route's, and
its detailed route did not converge:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 2
     - 4
     - 6
     - 8
     - 10
     - 12
     - 13
   * - markers after it
     - 41,149
     - 21,296
     - 2,054
     - 995
     - 634
     - 335
     - 222
     - 222
   * - minutes
     - 12.6
     - 9.7
     - 6.3
     - 5.0
     - 4.7
     - 9.1
     - 13.6
     - 19.1

The run was stopped at 02:36 in the 15th pass. ``ECO_TIME_LIMIT`` would
have stopped it at 03:24 in any case, and the top's sign-off (about two
hours) could not have ended in the working day. Of the 178 markers that the
13th pass wrote, 114 lie at the east end (x above 4,250 um, y 1,640 to
1,725 um) and 51 in the correction unit (x 2,250 to 2,750 um). The east
ones are shorts on Metal4 and Metal2 between the AXI nets
(``axi_aresetn``, ``axi_awaddr[*]``, ``u_axi`` nets) and scenario bank 1 or
the supply, where those nets cross the 40 um between bank 1 and the east
edge on their way from the pins to the AXI slave::

    Short Metal4 4339.1000 1680.2750 inst:u_scen_ram1/u_macro net:axi_aresetn
    Short Metal4 4334.2950 1684.4750 net:VDD net:u_axi/net11488
    Short Metal4 4329.9750 1724.3750 net:VSS net:axi_awaddr[15]

What ran and what did not
-------------------------

- Ran to the end: the partition's flow, ECO, views and whole sign-off
  (``signoff_mgi_channel_11``), and the top's flow to its base route.
- Not run: the top's ECO to its end, the top's sign-off, every own check
  (they read the finished top), the views of the top, the IR maps after the
  fixes, the read-back of the views and the bad cases of the own checks.
- Release 1.0 was not made, since the top has no finished layout from this
  commit. The top's last finished layout and sign-off remain those of
  ``newberg_mgi_eco_14`` (``signoff_newberg_mgi_11``, commit ``5382abb``).

Next
----

- Partition: the routed hold repair goes into the next clean-checkout run.
- Top: the ECO's full route must end. The east end needs room for the AXI
  nets beside bank 1 (C7), and the ECO's repair, which changed 1,277 cells
  from -1.72 ns of setup, must start nearer to met: the global route's
  estimate read that layout 1.5 ns better than sign-off's extraction did
  (L10).
