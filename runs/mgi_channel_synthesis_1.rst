First synthesis of the channel partition
========================================

The channel partition ``mgi_channel`` was synthesized for the first time with
one diffuse tap (``DIFFUSE_TAPS`` = 1), at the slow corner, with ABC's area
script and the hierarchy kept, so that cells can be counted by unit. The scan
flops are already swapped in, because the outline is sized from this figure.
The count leaves out ABC's buffers, which the floorplan removes, and the ties.

==================  ======  ========
unit                cells   um2
==================  ======  ========
``u_monopulse``     17,138  195,674
``g_tap[0].u_tap``  12,482  154,941
``u_image``         12,084  138,673
``u_direct_path``    3,664   50,549
``u_phase_ramp``     2,385   28,109
``u_regs``           2,018   40,512
``u_delay_line``     1,581   37,832
SRAM wrappers          447   10,407
rest                   254    5,913
logic               52,053  662,610
==================  ======  ========

The three SRAMs add 195,244 um2, and 2,540 buffers and 33 ties were left out.
The yosys report gave 54,629 cells in all.

Diagnosis
---------

The partition is more than twice the planned size. The plan expected 22,000 to
25,000 cells and 370,000 um2, and the locked limits plan 36,000 cells, of which
``files.synth`` may hold 1.5 times (54,000) without buffers and ties. The
monopulse former alone holds six 16 by 16 multipliers split into low and high
halves, and each complex product of the image and the tap is built from three
real multipliers. The kit has no full-adder cell, so every adder bit is an XOR
tree, and 3,330 of the cells are scan flops of 63.5 um2 each.

Outcome
-------

- The outline follows the area, so at 52% utilization the partition core is
  1.64 mm2 instead of 1.09 mm2.
- Four partitions of the plan's 900 x 1,215 um would have made the top 1.8:1.
  The partition shape is therefore derived so that the top stays near 2.5:1
  beside a 240 um strip, a 25 um band and 30 um channels. The first outline was
  1,093.92 x 1,515.78 um.
- The logic count of 52,053 sits 4% under the bar of 54,000, so the RTL has
  little room to grow before ``size`` fails.
