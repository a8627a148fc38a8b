Moved clock gates, the VSS feed of the partitions, and a full route in the ECO
==============================================================================

Enables of moved clock gates
----------------------------

The worst setup path of ``signoff_newberg_mgi_4`` (-1.670 ns) ended at the
enable of scenario bank 0's read-capture gate, whose net slewed 6.4 ns. The
net has a single load, yet it ran 2.5 mm: the gate stood beside its enable
logic after global placement (x = 3,104 um) and 3,104 um west of there, beside
the bank's capture registers, after the tree::

    3_place.odb   u_scen_ram0/u_capture_gate/u_cell @3104640 1636740
    4_1_cts.odb   u_scen_ram0/u_capture_gate/u_cell @619680 1614060

The tree builder moves each clock gate to the middle of the registers that it
drives. The repeaters that the setup repair then put on the enable were
rebuffer cells in a row, and the chain removal took them out. The correction
unit's and the combiner's gate enables (0.9 and 0.7 mm) went the same way.
The placement estimate reads such a net at about half its extracted load, so
neither the repair after global routing nor the ECO's placement-based
``repair_design`` saw them.

In the top's flow, slew and load are now repaired after the chain removal,
and the setup repairs after it take no buffer out (``-skip_buffer_removal``).
Bank 0's enable was then buffered, but the two shorter ones still read 4.0
and 3.0 ns on sign-off's extraction of ``newberg_mgi_route_7``. The top's ECO
therefore sizes up every driver over its slew or load limit on the
extraction, or buffers its net beside it where no stronger cell exists
(``flow/newberg_mgi/eco_loads.tcl``). On that layout this sized 11 drivers and
buffered 12 nets, six of them at scenario bank 1's data outputs.

VSS drop
--------

``signoff_newberg_mgi_5`` read VDD 0.905% and VSS 1.187% on 14 um TopMetal2
straps, nearly what 10 um straps gave (1.18%). Every partition read 13.5 to
14.2 mV on VSS, while the strip's and band's cells stayed under 9.5 mV, so
the drop lay between the grid and the partitions' pins. The top's TopMetal1
stops 3 to 7 um short of each partition (the strip's straps start at 1,549.17
um for VDD and 1,552.95 um for VSS, the partitions' pins end at 1,542.87 and
1,542.46 um), so current enters a partition's pins only through a TopMetal2
strap that overlaps both. On that grid only the first VDD strap did, at the
partitions' south ends, and VSS reached the partitions through the 4 um
straps in the three channels alone.

Variants of the grid were built on the routed database of
``newberg_mgi_route_7`` (supply wires removed, ``pdn.tcl`` and
``partition_straps.tcl`` run again, supply taps placed again by
``scripts/supply_taps.tcl``) and judged by ``signoff run --only ir``:

.. list-table::
   :header-rows: 1

   * - TopMetal2 straps
     - channel straps
     - VDD
     - VSS
   * - 14 um on 48.5 um (as built)
     - 4 um
     - 0.905%
     - 1.187%
   * - 14 um on 46.6 um, VSS overlap 0.9 um (no via fits)
     - 4 um
     - 0.932%
     - 1.158%
   * - 16 um on 51.19 um, overlaps of 2 um or more
     - 4 um
     - 0.841%
     - 1.034%
   * - 16 um on 51.19 um
     - 8 um
     - 0.800%
     - 0.976%
   * - 16 um on 51.19 um
     - 10 um
     - 0.787%
     - 0.957%
   * - 16 um on 51.19 um, every TopMetal1 strap 6 um
     - 6 um
     - 0.712%
     - 0.817%

The last variant widens the strip's straps too, and with them the via stacks
down to Metal1, which take routing tracks in a strip that is already short of
them, so it was not taken. The grid now has 16 um TopMetal2 straps on a 51.19
um pitch and 10 um channel straps, and the routed top of
``newberg_mgi_route_8`` read VDD 0.787% and VSS 0.977% before its ECO.

Diodes at the partitions' edges
-------------------------------

Before the top's global route, a diode now stands beside each partition input
and each top gate that a partition drives (929 diodes). Global routing and
detailed routing were as before: overflow 318 gcell edges (332 in
``newberg_mgi_route_6``), 3.19 m of wire, no marker after five passes.

ECO
---

The ECO on ``newberg_mgi_route_7`` (``newberg_mgi_eco_2``) repaired setup from
-1.390 to -0.940 ns on its estimate with 898 buffers and 247 hold buffers, and
the clock-pin step now leaves SRAM and partition clock pins alone. Its
incremental detailed route then kept 35 shorts after 20 passes and three
antenna rounds::

    violation type: Short
        srcs: net:cfg_rdata\[78\] inst:u_ch2
        bbox = (2267.9000, 1491.3200) - (2295.9400, 1491.5200) on Layer Metal3

The same happened on ``newberg_mgi_route_8`` (``newberg_mgi_eco_3``): 71
shorts between ``u_ch2`` and three nets into its north pins
(``chout_data[234]``, ``chout_data[236]``, ``cfg_rdata[78]``), after two more
detailed routes in which those nets alone were routed again. Neither attempt
wrote a database. The full route of the same layouts had ended clean, so the
top's ECO now removes every signal wire after its repairs and routes the
level again, globally and in detail.

That attempt (``newberg_mgi_eco_4``, commit f1c21d1) routed the whole level
clean (global overflow 436 gcell edges), and its first antenna round added
258 diodes and routed clean again. The detailed route of the second round
(25 diodes) then stayed at 20% of its third guide-tile pass for 27 minutes,
on one thread at 12 GB, and was stopped. The top now takes one antenna round
in its ECO and leaves what remains to sign-off's antenna check.

Sign-off before the ECO
-----------------------

``signoff_newberg_mgi_6`` ran every check but bench, coverage, mutants and
DRC on the routed top of ``newberg_mgi_route_8``, through a copy of
``signoff/newberg_mgi.toml`` that names the base layout::

    SIGNOFF FAIL newberg_mgi_base_tmp (not signed off): 20 passed; failed: antenna, slack, clocks, electrical; open: levels

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_newberg_mgi_4`` (route 6)
     - ``signoff_newberg_mgi_5`` (route 7)
     - ``signoff_newberg_mgi_6`` (route 8)
   * - setup, slow corner
     - -1.670 ns
     - -1.390 ns
     - -1.387 ns
   * - hold
     - -0.006 ns
     - +0.026 ns
     - +0.027 ns
   * - antenna nets
     - 333
     - 101
     - 101
   * - slews, loads over the limit (slow)
     - 62, 16
     - 54, 18
     - 55, 18
   * - clock pins over 150 ps (typical)
     - 17 (332.7 ps)
     - 10 (360.4 ps)
     - 10 (358.9 ps)
   * - drop VDD, VSS
     - 0.93%, not analysed
     - 0.905%, 1.187%
     - 0.787%, 0.977%

The worst setup path is now the correction unit's first multiply stage
(design review L8), and scenario bank 0's capture-gate enable no longer
appears. The own checks on the same layout: flat func setup -1.015 ns, flat
hold -0.094 ns from the partitions' outputs into ``u_combiner/capture`` (the
ECO's hold repair covers these, L9), skew 1.226 ns, BIST passes on all 14
SRAMs, TM2.bR passes, utilization 54.5% at the start and 64.9% final. The
flat timing check also reports 79 nets without parasitics: the flow's
``6_final.v`` leaves out the 929 diodes at the partitions' edges, which its
SPEF names, so those nets lose their parasitics in flat timing.

Not run: the top's DRC and bench on these layouts, and any sign-off of the
top after its ECO.

ECO with one antenna round
--------------------------

``newberg_mgi_eco_5`` (commit ca75f0f) repeated ``newberg_mgi_eco_4`` with one
antenna round, and finished::

    ECO before slow: worst setup slack -1.387 ns, worst hold slack -0.109 ns
    ECO before: 237 setup and 33 hold violators, 55 slew and 18 capacitance violations
    ECO detailed routing left 0 violations and 12 antenna violations
    ECO after slow: worst setup slack -2.163 ns, worst hold slack 0.084 ns
    ECO after fast: worst setup slack 2.245 ns, worst hold slack 0.003 ns
    ECO after: 107 setup and 0 hold violators, 19 slew and 0 capacitance violations

Its sign-off, ``signoff_newberg_mgi_7``, ran every check but bench,
coverage, mutants and DRC (DRC in a run of its own)::

    SIGNOFF PARTIAL newberg_mgi (not signed off): 20 passed; open: antenna, slack, clocks, electrical, levels

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO (``signoff_newberg_mgi_6``)
     - after the ECO (``signoff_newberg_mgi_7``)
   * - setup, slow corner
     - -1.387 ns (168 endpoints)
     - -2.486 ns (153 endpoints)
   * - hold
     - +0.027 ns
     - +0.011 ns
   * - antenna nets
     - 101
     - 12
   * - slews, loads over the limit (slow)
     - 55, 18
     - 22, 7
   * - clock nets over a fanout of 8
     - 3
     - none
   * - clock pins over 150 ps (typical)
     - 10 (358.9 ps)
     - none
   * - port register skew
     - within 0.5 ns
     - 0.533 ns (``u_correction/out_valid``)
   * - drop VDD, VSS
     - 0.787%, 0.977%
     - 0.788%, 0.978%
   * - flat skew (slow), flat setup
     - 1.226 ns, -1.015 ns
     - 1.458 ns, -2.163 ns

The ECO cleared the hold misses, the clock-pin slews and the clock fanout,
and most antennas, slews and loads. Setup and skew got worse. The repair
reached -0.936 ns on its estimate, but the full route that followed had a
global overflow of 436 gcell edges against 318 in the flow, and the
correction unit's paths came out longer. The clock-pin buffers of the ECO
moved some top registers later (top register spread 0.905 against 0.692 ns,
and ``u_correction/out_valid`` 0.533 ns after the port registers' mean). The
next round should keep the routed wires of unchanged nets, and keep the ECO's
new cells clear of the partitions' north pins where the incremental route
failed, so that the repair's gain is kept.

Own checks on the ECO variant: BIST passes on all 14 SRAMs, the scan shift
passes through all five chains, idle power 11.4%
and virus power 108.9% of the sustained workload, TM2.bR passes,
utilization 66.7% final. Not finished when this record was written: the
top's DRC (a sign-off run of its own on the ECO variant).
