Partition pins moved west, then an ECO on sign-off's extraction
================================================================

At the top the strip is only 100 um high under each scenario bank, and
partition 3's 207 north pins lay under bank 1, where global routing of the
top overflowed. The partition's pins were therefore moved into the western
240 um of its north edge, two Metal4 tracks apart, with clock and reset left
at the centre. In the same rebuild the flow was given tighter repair
limits, because sign-off had read the partition 0.6 ns worse in setup than
the flow's last estimate, nearly all of it on weak cells driving long nets
near the Liberty slew limit of 2.5 ns:

- data slews repaired to 1.0 ns (flow SDC only), loads to 80% of their
  limits;
- setup and hold repaired with 0.1 ns margins instead of 0.02 and 0.05 ns;
- clock tree buffers at most 150 um apart instead of 300 um, after a leaf
  net 550 um long left 26 register clock pins over 150 ps.

Run ``mgi_channel_route_6`` (commit 9d1856e, four threads for the flow and
five for detailed routing) ended with no global overflow, no routing marker
and no antenna net. Sign-off of that layout (``signoff_mgi_channel_4``)
still missed setup by 0.494 ns on the configuration read path, whose input
pins had moved away from ``u_regs``, and hold by 0.024 ns on one scan hop.

The routed partition then went through ``make eco-mgi_channel`` (run
``mgi_channel_eco_2``, commit 32d6160). The ECO now reads sign-off's own
extraction of each corner, taken by ``make parasitics-mgi_channel`` from the
routed database, and its starting figures agreed with sign-off's::

    ECO before slow: worst setup slack -0.452 ns, worst hold slack 0.029 ns
    ECO before fast: worst setup slack 1.562 ns, worst hold slack -0.024 ns
    ECO changed 172 cells and removed the wires of 289 of 383 touched nets
    ECO detailed routing left 0 violations and 0 antenna violations
    ECO after slow: worst setup slack -0.030 ns, worst hold slack 0.192 ns

One antenna net was left after the first round of diodes, so the ECO now
repairs antennas up to three times. Sign-off of the ECO variant
(``signoff_mgi_channel_5``) is the partition's hand-off.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_mgi_channel_3``
     - ``signoff_mgi_channel_4``
     - ``signoff_mgi_channel_5``
   * - layout
     - commit a230c7b
     - commit 9d1856e
     - ECO of commit 32d6160
   * - setup, slow corner
     - -1.144 ns (16)
     - -0.494 ns (9)
     - -0.307 ns (15)
   * - hold, fast corner
     - -0.095 ns (10)
     - -0.024 ns (3)
     - +0.094 ns
   * - clock pins over 150 ps, typical corner
     - 26 (worst 301.5 ps)
     - 3 (196.4 ps)
     - 3 (187.9 ps)
   * - slew misses, slow corner
     - 32
     - 8
     - 5
   * - capacitance misses, slow corner
     - 12
     - 0
     - 0
   * - static drop VDD / VSS
     - 0.12%
     - 0.071% / 0.096%
     - 0.071% / 0.096%
   * - virus power
     - 82.4 mW
     - 82.7 mW
     - 82.8 mW

Routing, antenna, DRC, LVS, gate-level simulation, IR drop and every check
of function pass in ``signoff_mgi_channel_5``. What is left:

- setup -0.307 ns from ``cfg_addr`` into ``u_regs/cfg_rdata``. The ECO judged
  the nets it changed on placement estimates, and the new fan-out buffers
  (buf_1 and buf_2 driving up to 234 fF) came out slower once routed. A
  second round on the ECO's own extraction was not run.
- the delay SRAM's ``A_DIN`` inputs, five over 0.595 ns at the slow corner
  (worst 1.094 ns). The flow limits data slews to 1.0 ns, which is above
  this pin's own limit.
- three register clock pins at 188 ps against 150 ps at the typical corner.
