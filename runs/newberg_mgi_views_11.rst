Hand-off views of newberg_mgi_route_11 read back
================================================

No ECO of the current RTL exists, so ``make views-newberg_mgi`` has nothing
to read. To give the integration notes figures of the current layout, we
wrote the top's LEF and Liberty views from the routed top of
``newberg_mgi_route_11`` before its ECO and read them back with
``make read-views``.

Views
-----

``flow/common/views.tcl`` and ``flow/newberg_mgi/timing_view.tcl`` ran as the
views rule runs them, one corner a session on two threads, on
``6_final_renamed.odb`` (the database with the clock nets renamed that
``signoff_newberg_mgi_10`` judged). Each corner read its own SPEF from that
sign-off run's extraction, where the rule reads the one SPEF of the ECO.
``PARTITION_VIEWS`` pointed to the partition's base views of
``mgi_channel_route_10``, on which the top was built. A corner took 18 s.

Read-back
---------

Every corner passes. All 333 signal pins are in both views, and every port
but ``test_mode`` and ``scan_en``, which the func SDC holds at 0, has a
constrained setup and hold path.

.. code-block:: text

   ARRIVAL clk      from 3.339 ns (DAC output setup) to 4.382 ns (reset input setup) after the clock pin, judged at 3.860 ns
   GROUP target     input  clk     100 ports | view setup -0.949 hold  2.859 | delay  2.900  0.000 | slack setup  1.212 hold  0.844
   GROUP DAC        output clk      97 ports | view output  4.482 to  6.669 | delay  3.600  0.000 | slack setup  0.521 hold  0.571
   read_views: slow passed

Its bad cases fail for their own reasons (``make test-read-views-fault``):

.. code-block:: text

   FAIL LEF pin jtag_tdo_en has no Liberty pin
   FAIL port jtag_tdo_en has no constrained setup path
   FAIL no arrival of the neighbours' clk meets every budget
   FAIL DAC output on clk misses setup by 1.546 ns
   FAIL missing build/checks/read_views/fault/dropped_pin/newberg_mgi_fast.lib

Views against the layout
------------------------

We timed the same database with its SPEF in OpenSTA at each corner, with
the func SDC but every input and output delay against the plain clock
instead of the mean register arrival, so that its slacks count from the
clock pin as the read-back's do. The windows of neighbour arrival, in ns
after the clock edge at the block's pin:

=========  =========  ==============  ==============
clock      corner     views           layout
=========  =========  ==============  ==============
clk        slow       3.339 to 4.382  3.230 to 4.332
clk        typical    2.002 to 2.787  2.088 to 2.726
clk        fast       1.427 to 1.886  1.492 to 1.847
axi_clk    slow       3.099 to 4.342  3.341 to 4.337
axi_clk    typical    1.950 to 2.663  2.098 to 2.660
axi_clk    fast       1.317 to 1.737  1.419 to 1.736
tck        slow       0.120 to 1.615  0.260 to 1.481
tck        typical    0.127 to 0.987  0.202 to 0.910
tck        fast       0.114 to 0.635  0.162 to 0.588
=========  =========  ==============  ==============

The mean register arrival that the SDC's budgets count from lies inside
both windows (clk 3.930 ns, ``axi_clk`` 4.029 ns and tck 0.911 ns at slow;
1.716, 1.647 and 0.382 ns at fast).

- The clock-to-output arcs agree with the layout within 0.11 ns at every
  corner.
- The inputs' setup and hold checks from the views are optimistic, by up to
  0.42 ns on setup and 0.24 ns on hold (``axi_*`` inputs, slow). We have not
  traced the cause inside the timing model.
- ``rst_n``'s setup from the views is 2.17 ns pessimistic at slow. The views
  hold both modes, so they keep the path from ``rst_n`` through the test
  mode bypass of its synchronizer, which the func SDC turns off in the
  layout. It sets the late end of the views' ``clk`` window at slow.

Scan shift on the views' netlist
--------------------------------

The flow's own ``6_final.v`` of this layout does not compile in Icarus,
because it declares the renamed clock nets twice (``'clock_group11203' has
already been declared``). The netlist that ``views.tcl`` writes from
``6_final_renamed.odb`` compiles, and ``make check-scan-newberg_mgi`` on it,
with the partition netlist of ``mgi_channel_route_10``, passed:

.. code-block:: text

   chain 0: 3961 flops (u_ch0 833 + u_ch1 833 + u_ch2 833 + u_ch3 833 + own 629)
   chain 1: 3965 flops (u_ch0 834 + u_ch1 834 + u_ch2 834 + u_ch3 834 + own 629)
   chain 4: 92 flops (own 92)
   Simulation: 3096.8 s
   PASS: 5 chains of 3961, 3965, 3961, 3965, 92 flops

Not checked: the read-back of the shift SDC, and the views' GDS, LVS netlist
and SPEF, which a chip team reads in other tools.
