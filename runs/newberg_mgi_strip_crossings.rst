Nets across the top's north strip
=================================

Global routing of ``newberg_mgi_route_10`` ended with 1,098 gcell edges of
overflow. The top's own logic and both scenario banks sit in the north
strip, which is 219.24 um high above the row of partitions. We counted the signal nets
that cross vertical cuts of the strip, grouped by what drives them and what
they load, to see which traffic sets the strip's demand.

Method
------

``scripts/strip_crossings.py`` (``make strip-crossings``) reads a top
database and, for each cut, takes every net whose routed wire has a
horizontal segment across the cut with its centre inside the strip. A net
without wires is judged by its global route guides, with the cut moved to
the nearest gcell boundary (7.2 um grid). Buffers, inverters and delay cells
are traced through, so a net is grouped by the logic at the ends of its whole
buffer tree. The groups are tried in this order: clocks, resets, clock-gate
enables, scan, BIST, partition outputs (``chout_*``), partition
configuration returns (counted as configuration), scenario banks, combiner,
configuration (``u_cfg``, ``u_regs``, ``u_axi``), correction internal, output pins (the
correction's outputs to the north edge), and other. A scan stitch (``SCD``,
``SCE``) into another unit does not move a net out of its own unit's group.

The script fails with a message and exit status 1 when the database is
missing, a cut lies outside the die, or no net crosses any cut. On
``newberg_mgi_route_10``'s database it printed, for a cut at 5,000 um and
for the placed database (no wires, no guides):

.. code-block:: text

   FAIL cut x = 5000 um lies outside the die (0 to 4462.08 um)
   FAIL no net crosses any cut

Both databases are those of ``newberg_mgi_route_10`` (commit ``8cb4453``),
read with two threads.

Results
-------

Nets crossing each cut of the routed database (``6_final.odb``):

.. list-table::
   :header-rows: 1

   * - group
     - 1,100 um
     - 1,500 um
     - 2,000 um
     - 2,230 um
     - 2,500 um
     - 3,000 um
     - 3,350 um
   * - partition outputs
     - 71
     - 63
     - 82
     - 35
     - 21
     - 38
     - 67
   * - combiner pair sums
     - 5
     - 14
     - 28
     - 0
     - 0
     - 0
     - 0
   * - combiner, other
     - 69
     - 79
     - 105
     - 116
     - 145
     - 64
     - 31
   * - correction internal
     - 118
     - 376
     - 80
     - 163
     - 316
     - 193
     - 0
   * - configuration
     - 81
     - 80
     - 82
     - 123
     - 117
     - 117
     - 222
   * - scenario bank 0
     - 66
     - 66
     - 66
     - 66
     - 66
     - 66
     - 18
   * - scenario bank 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 50
   * - scenario banks 0 and 1
     - 45
     - 47
     - 50
     - 46
     - 44
     - 46
     - 47
   * - BIST
     - 21
     - 21
     - 21
     - 19
     - 25
     - 25
     - 32
   * - scan
     - 22
     - 17
     - 28
     - 29
     - 23
     - 25
     - 26
   * - resets
     - 4
     - 2
     - 6
     - 9
     - 4
     - 4
     - 5
   * - clock-gate enables
     - 8
     - 5
     - 2
     - 2
     - 2
     - 3
     - 4
   * - clocks
     - 50
     - 36
     - 53
     - 50
     - 35
     - 30
     - 33
   * - output pins
     - 32
     - 32
     - 42
     - 20
     - 0
     - 0
     - 0
   * - other
     - 0
     - 0
     - 1
     - 1
     - 1
     - 1
     - 47
   * - nets crossing
     - 592
     - 838
     - 646
     - 679
     - 799
     - 612
     - 582
   * - wire segments, Metal2 to Metal5
     - 600
     - 861
     - 650
     - 703
     - 805
     - 623
     - 616
   * - free horizontal tracks
     - 1,016
     - 1,044
     - 1,044
     - 1,046
     - 1,044
     - 1,015
     - 1,046

Metal3 and Metal5 carry 522 or 523 horizontal tracks each across the strip.
Metal2 and Metal4 are vertical and add none, and at 1,100 and 3,000 um
the Metal5 pads of a TopMetal1 supply strap's via stacks (``VSS`` at
1,100 um) take 29 and 30 Metal5 tracks. The global route
(``5_1_grt.odb``, cuts at 1,101.6 to 3,348.0 um) gives the same picture
within a few nets: 582, 842, 651, 671, 793, 605 and 579 nets, with 385 of
the correction's own nets at 1,500 um and 315 at 2,500 um.

Where the units stand in the strip (cell centres, 10th, 50th and 90th
percentile of x):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - x (um)
   * - ``u_correction``
     - 17,371
     - 223,042
     - 1,174 / 1,999 / 2,920
   * - ``u_combiner``
     - 3,698
     - 72,935
     - 904 / 1,903 / 2,592
   * - ``u_cfg``
     - 1,186
     - 20,385
     - 1,034 / 2,342 / 3,401
   * - ``u_scen_ram0`` (with its macro)
     - 574
     - 102,492
     - 248 / 995 / 3,130
   * - ``u_seq``
     - 1,141
     - 19,347
     - 3,256 / 3,348 / 3,494
   * - ``u_regs``
     - 1,039
     - 16,114
     - 3,168 / 3,245 / 3,549

Diagnosis
---------

No single group fills the strip. At the two worst cuts the correction's own
nets are the largest share, and below them three buses run the whole strip
whatever the placement inside a unit.

- Correction datapath. Its internal nets are 376 of 838 at 1,500 um and 316
  of 799 at 2,500 um, but only 80 at 2,000 um. The middle 80% of the unit's
  cells (223,042 um2 placed) stretch over 1,750 um of a strip 219 um high,
  so its pipeline runs lengthwise and its stage boundaries cross the cuts
  inside it. Less area shortens that run. Mapped alone, the unit took
  189,477 um2 with the flow's ABC area script against 207,869 um2 with the
  current hook (run record "Correction unit mapped without the generic gate
  step"), but that mapping brings back the deep carry chains that the hook
  removed. Its 20 to 42 output nets also run from registers west of
  1,100 um to the pins at the centre.
- Scenario bank 0. Bank 0 sits at the west end (x = 2 to 787 um) and the
  sequencer at 3,256 to 3,494 um. Its read data and capture outputs (66
  nets) and the write bus shared with bank 1 (44 to 50 nets: address, data,
  mask and controls) cross every cut from 1,100 to 3,000 um, 110 to 116 nets
  or about one in nine horizontal tracks. Bank 0's own wrapper cells spread
  to 3,130 um. Only a shorter distance between bank 0 and the sequencer
  removes them. Bank 0 cannot move beside bank 1 as the floorplan stands,
  because partition 3's pins lie west of bank 1 and the strip under a bank
  is 100 um high.
- Configuration. The partition write bus (address and data, 44 to 47 nets)
  crosses every cut, as it must. A further 33 to 67 nets run between
  ``u_cfg``'s own cells, which stand from 1,034 to 3,401 um, and 30 and 32
  nets from ``u_cfg`` into ``u_regs`` cross 2,500 and 3,000 um. At
  3,350 um the returns of partition 3 (31 nets), ``u_regs`` (43 internal)
  and ``u_axi`` (38) add up to 222. Merging each partition's return into one
  chain that runs east, instead of carrying each return to the read mux, is
  the candidate. We have not yet split the ``u_cfg`` nets by signal, so the
  figure it saves is open.
- Partition outputs and combiner. These are the design's data flow (21 to
  82 partition output nets and 31 to 145 combiner nets). The pair sums
  themselves are at most 28 nets.
- BIST, scan, resets, clock-gate enables and clocks together are 81 to 110
  nets at each cut. The BIST broadcast registers' nets to the partitions are
  13 to 18 of them.

What was not checked
--------------------

The counts cover horizontal crossings inside the strip only. Overflow is a
gcell measure, and pin access and local detours near the cuts are not in
these figures. The per-unit area includes the buffers placed by repair. The
grouping was read from the script's contributor lists (``--detail``); we did
not inspect individual nets of ``u_cfg`` or of the shared bank bus by name.
