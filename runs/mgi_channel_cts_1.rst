First clock tree of the channel partition
=========================================

The placed partition (``mgi_channel_place_6``) was given the flow's stock
clock tree, with a cluster size of 8 and a buffer distance of 100 um, to see
how far it lies from the plan's arrival targets. The tree was read at
slow_1p08V_125C with placement parasitics and propagated clocks. No timing
repair followed it.

::

    rise -> rise     min     max
       1.83         network latency u_delay_ram/b_rdata[10]$_DFF_P_/CLK
               2.47 network latency g_tap[0].u_tap/fade[1]$_SDFF_PP0_/CLK
               0.65 skew
    worst slack max -0.19
    worst slack min 0.06

==========================  ===============  ===========
figure                      plan             stock tree
==========================  ===============  ===========
insertion, pin to sinks     1.4 +/- 0.15 ns  1.83 to 2.47 ns
skew inside the partition   0.3 ns           0.65 ns
==========================  ===============  ===========

The stock tree misses both targets, so the partition needs a tree of its own
from the north-edge pin. The latest arrivals are the fading taps' entry
registers, which sit behind the tap's clock gates. Not yet looked at: the
structure of the tree, the gated branches, and hold and setup after repair.
