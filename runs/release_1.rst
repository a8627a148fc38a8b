Clean-checkout make signoff, release run 1
==========================================

The closure's deliverable is one ``make signoff`` from a clean checkout that
rebuilds both levels to GDS, runs sign-off on both and every own check. This
is the first such run. It was made in a fresh clone of the repository with
an empty build folder, ``make signoff NUM_CORES=8 SIGNOFF_JOBS=2``, so at most
two flow or sign-off runs of 8 threads stood side by side on the 15-core
machine.

How the run went
----------------

The run was started three times in the same clone. Each stage of the flow
is rerun only when the content of its inputs changes (``scripts/flow_stage.py``),
so a stage that a later start found up to date was built from inputs equal
to those of the last commit.

.. list-table::
   :header-rows: 1

   * - start (UTC)
     - commit
     - what ran
     - how it ended
   * - 16:48
     - ``b887aa9``, then ``81f945f`` before the partition's ECO
     - partition synthesis to ECO and views; top synthesis
     - the top's floorplan stopped: ``input
       build/flow/results/ihp-sg13g2/mgi_channel/base/mgi_channel.lef of
       stage floorplan is missing``
   * - 18:20
     - ``d669c21``
     - partition up to date; top floorplan, placement, tree, global route;
       partition sign-off
     - stopped by hand in the top's detailed route, after its global-route
       log showed the legalization fault below
   * - 18:43
     - ``e547fea``
     - partition up to date; top route onwards; partition sign-off, whole
     - partition signed off (below); stopped by hand at 20:51 in the top's
       detailed route, which could not end in the time left

``81f945f`` changed only the ECO's antenna rounds (the partition's behaviour
is the same) and was in place before the partition's ECO began. ``d669c21``
and ``e547fea`` changed the Makefile and files that only the top's stages
read, so every partition stage of the last start is that of ``e547fea``.

Two faults that only a clean build could show
---------------------------------------------

- **The top looked for the partition's views in the wrong folder.** The
  top's floorplan rule expands ``ABSTRACT_FILES`` when make reads its rules,
  and ``PARTITION_STAGE`` was set further down, so the rule named the base
  variant's views, not the ECO's. Builds in an older folder had found a
  stale copy there. ``PARTITION_STAGE`` is now set before the rules
  (``d669c21``).
- **Legalization after the top's global-route repair moved every cell.** The
  stage's timing repair sized 112 cells up and put in 3 hold cells, and the
  detailed placement after it moved all 31,404 cells of the strip::

      total displacement     145589.2 u
      average displacement        4.6 u
      max displacement          189.0 u
      delta HPWL                    6 %
      worst slack max -3.55

  against -0.756 ns before that placement. Every detailed placement of the
  top's global-route stage now moves only the cells changed since the one
  before (``flow/newberg_mgi/global_route.tcl``, ``e547fea``). In the third
  start the same placement read::

      Detailed placement of the changed cells only: 30746 unchanged cells locked
      total displacement      43685.1 u
      delta HPWL                    3 %
      worst slack max -0.92

  The 658 cells that the repair changed still moved 66 um on average, and
  cost 0.16 ns; the rest stayed.

Partition: ``signoff_mgi_channel_10``
-------------------------------------

The partition was rebuilt from synthesis with the flow's capacitance scaled
at each corner (``mgi_channel_route_11``, ``mgi_channel_eco_8``). Its global
route read -1.55 ns before its repair and +0.07 ns after; the detailed route
was clean in 19 minutes. The ECO balanced the clock leaves from 0.626 to
0.318 ns of skew on its estimate at slow, ended its full route and antenna
rounds with no marker and no antenna net, and read -0.064 ns of hold at fast
on its own extraction afterwards.

Sign-off, whole run::

    SIGNOFF FAIL mgi_channel (not signed off): 26 passed; failed: slack, record; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup +0.171 ns (slow); hold -0.064 ns at fast, 3 of 6,963
       endpoints, and -0.007 ns at typical, on one scan link
   * - clocks
     - 21 register clock pins over 150 ps at typical, worst 218.0 ps;
       port register skew 0.337 ns passes
   * - electrical
     - 2 slews at the delay SRAM, ``A_DIN[0]`` 0.952 ns and ``A_DIN[3]``
       0.843 ns against 0.595 ns; no load or fanout miss
   * - record
     - setup moved from +0.015 to +0.171 ns, more than 2% of the period;
       ``runs/signoff.csv`` now holds this run's figures
   * - ir
     - VDD 0.074% (0.89 mV), VSS 0.098% (1.17 mV), against 0.5%
   * - power
     - 84.3 mW on the virus run, typical corner (22.9 mW clock, 9.5 mW
       SRAMs)
   * - drc, lvs, antenna, routing, structure, equiv, gatesim
     - pass
   * - bench, coverage, mutants
     - 14 of 14; 100% of lines and branches; 26 of 30 and 19 of 20

The hold miss::

    clkbuf_3_7_0_u_regs/g_shadow[0].shadow_clk/X (sg13g2_buf_16)  0.8379
    clock_split16018/X (sg13g2_buf_16)     205.68 fF  0.1897      1.0276
    u_regs/g_shadow[0].value[4]$_DFF_P_/CLK      0.1350  0.0684   1.0960
                                          -0.0636   slack (VIOLATED)

The ECO split that group's clock net, whose 13 loads were over the fanout
limit of 8. After the full reroute the new buffer drives 206 fF and adds
0.26 ns to the capture clock of a register whose scan input comes straight
from another shadow register; the ECO's hold repair had read +0.102 ns on
its estimate before the route. Each slow ``A_DIN`` net is driven by a hold
delay cell about 230 um from the pin (``hold15902`` at x = 275 um,
y = 180 um, the pin at 206, 341), the case that C2 described. Both are the
ECO's, and neither was fixed in this run.

Top
---

The top's base route of the third start ran 10 of its 20 passes in 100
minutes with 8 threads, and the later passes grew longer as the markers
fell slowly::

    pass             1      2      3      4      5      6      7      8      9     10
    markers     39,311 21,816 20,156  6,061  4,226  3,739  3,243  3,076  2,686  2,215
    minutes        9.7    8.7    7.7   10.2    8.3    7.6    6.5    6.1   14.1   20.8

Its global route had ended with 537 gcell edges of overflow (221 on Metal3,
304 on Metal5). The run was stopped in the tenth pass, because the top's
ECO (about an hour), its sign-off (about two hours) and the own checks could
not have ended within the working day. So this run has no top ECO, no top
sign-off and no own check on its build, and release 1.0 was not made from
it.

The top's ECO takes every signal wire out and routes the level again in
full, so the base route serves only as the extraction that the ECO's repair
reads. The base route now ends after 6 passes, and the ECO's own detailed
route keeps its limit of 20 (``ECO_DETAILED_ROUTE_END_ITERATION``). That
takes about an hour off the top's build; the next clean-checkout run is the
test of it.
