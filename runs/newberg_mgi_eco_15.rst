Top ECO: antenna rounds with diodes, and SRAM inputs on long nets
===================================================================

Two misses of the top's sign-off after ``newberg_mgi_eco_14`` belong to its
ECO (design review C9): 56 antenna nets and 29 slews at scenario bank 0's
data pins. Three runs decided the fixes. All start from the routed layout of
``newberg_mgi_route_11`` or its ECO, with the partition views of
``mgi_channel_eco_7`` and sign-off's extraction of ``signoff_newberg_mgi_10``,
as ``newberg_mgi_eco_14`` did. None of them is a hand-off layout; they were
built beside the clean-checkout run and are not signed off.

Antennas on the detailed wires
------------------------------

``newberg_mgi_eco_14`` repaired antennas only on its full route's global
route, because a round on the detailed wires of ``newberg_mgi_eco_11``, with
jumpers as well as diodes, had started its detailed route again from 12,575
markers and stalled (``runs/newberg_mgi_eco_12.rst``). The 56 nets left after
the detailed route are long Metal3 runs into one gate, from 1.0 to 3.8 times
the cumulative area ratio of 200, for example::

    Net: net2816
      Pin:   u_axi/_482_/B (sg13g2_nand2_1)
        Layer: Metal3
          Cumulative area ratio:  435.45
          Required ratio:  200.00 (Cumulative area) (VIOLATED)

``newberg_mgi_eco_14a`` is one repair with diodes only on the finished
database of ``newberg_mgi_eco_14`` (fillers taken out), followed by one
detailed route with the ECO's arguments, 5 threads::

    [INFO ANT-0002] Found 56 net violations.
    [INFO GRT-0015] Inserted 103 diodes.
    [INFO GRT-0015] Inserted 1 diodes.
    [INFO GRT-0012] Found 0 antenna violations.
    [INFO DRT-0199]   Number of violations = 54.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    EXP markers after: 0, 479 s
    EXP antennas after: 0

The detailed route worked only round the new diodes: 54 markers after its
first pass, none after its fourth, 8 minutes in all. The ECO therefore lets
a level give its antenna rounds arguments of its own
(``::eco_antenna_round_args``, ``81f945f``), and the top takes diode-only
rounds.

A whole ECO with the rounds
---------------------------

``newberg_mgi_eco_15`` ran the whole ECO with two diode-only rounds and a
buffer beside every SRAM input more than 250 um from its driver, 6 threads,
50 minutes. Inside the ECO the global route is still loaded, so each repair
reroutes its nets globally before the detailed route:

.. list-table::
   :header-rows: 1

   * - step
     - antenna nets
     - diodes
     - markers after the first pass
     - passes to none
   * - full route (on its global route)
     - 72, then 5
     - 80 jumpers on 67 nets, then 7 diodes
     - 26,560
     - 20
   * - round 1
     - 78
     - 152
     - 6,142
     - 7
   * - round 2
     - 6
     - 25
     - 631
     - 4

One antenna net was left, so the top now takes three rounds, as the
partition does. On the ECO's own extraction at the kit's RC corners setup
read -0.372 ns at slow (25 endpoints) and hold +0.031 ns at fast, with 6 slews
and 4 loads over their limits. The slews were all at ``u_scen_ram0``'s
``A_DIN``, up to 0.77 ns against 0.595 ns.

SRAM inputs on long nets
------------------------

Each bit of a scenario bank's write data goes to two pins of its 64-bit SRAM,
about 430 um apart, from one cell. In ``newberg_mgi_eco_14`` the
``sg13g2_buf_2`` that drives ``A_DIN[22]`` and ``A_DIN[54]`` of
``u_scen_ram0`` stood 625 um from ``A_DIN[22]`` (0.778 ns). In
``newberg_mgi_eco_15`` the far pin had its own buffer, but the near pin of
the same net still read 0.77 ns, because the weak driver still drove the
whole wire to that buffer::

    pin A_DIN[58] net u_scen_ram0/net9441
      u_scen_ram0/sram_pin_buffer13664/A sg13g2_buf_4 at 301.0 1623.3
      u_scen_ram0/u_macro/A_DIN[58] RM_IHPSG13_1P_256x64_c2_bm_bist at 727.3 1646.5
      u_scen_ram0/place9443/X sg13g2_buf_2 at 877.0 1668.6

An SRAM data pin allows 0.595 ns at the slow corner, where a standard cell
input allows 2.51 ns. The ECO now gives every SRAM signal input on a net whose
pins span more than 250 um (half the perimeter of their box) a buffer of its
own beside the pin, so that the long wire ends at standard cell inputs: 151
pins on this layout, all 64 of bank 0's ``A_DIN`` among them
(``flow/newberg_mgi/eco_loads.tcl``, ``e547fea``). ``newberg_mgi_eco_16`` is
the whole ECO with that rule and three rounds.

``newberg_mgi_eco_16`` (4 threads, 68 minutes) ended with no marker and no
antenna net:

.. list-table::
   :header-rows: 1

   * - step
     - antenna nets
     - repair
     - markers after the first pass
     - passes to none
   * - full route (on its global route)
     - 69, then 5
     - 70 jumpers on 64 nets, then 7 diodes
     - 26,893
     - 20
   * - round 1
     - 56
     - 111 diodes
     - 5,149
     - 7
   * - round 2
     - 3
     - 5 diodes
     - 310
     - 5
   * - round 3
     - 0
     - none
     - 0
     - 1

Slews and loads on the ECO's own extraction at the slow corner, read with
``report_check_types`` on its database (func SDC, no OCV derate):

.. list-table::
   :header-rows: 1

   * - run
     - slews over the limit
     - loads over the limit
     - setup, ECO's estimate (slow)
     - hold, ECO's estimate (slow, fast)
   * - ``newberg_mgi_eco_14`` (sign-off)
     - 29 (``u_scen_ram0`` ``A_DIN``, 0.778 ns)
     - 9 (320.5 fF)
     - -0.642 (sign-off)
     - met (sign-off)
   * - ``newberg_mgi_eco_15``
     - 6 (``u_scen_ram0`` ``A_DIN``, 0.77 ns)
     - 4 (0.32 pF)
     - -0.372
     - +0.067, +0.031
   * - ``newberg_mgi_eco_16``
     - 1 (``u_scen_ram1/u_macro/A_DIN[3]``, 0.63 ns)
     - 6 (0.33 pF at ``place9503``; three SRAM ``A_DOUT`` at 0.07 pF
       against 0.064)
     - -0.487
     - -0.110, -0.004

The three SRAM outputs over their load limit are new. Sign-off counts
antenna diodes as capacitance, and the diode rounds put diodes on long nets,
those from the SRAM outputs among them. The ECO's own hold estimate applies
the partitions' early derate of 0.84 (design review C3), which sign-off does
not; no sign-off run was made of these two layouts, which are not hand-off
layouts. Both rules are in the clean-checkout run (``runs/release_1.rst``).
