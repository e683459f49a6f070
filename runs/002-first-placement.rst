First placement at eight lanes
==============================

The first full pass through placement used the scripts as they stand: flops
swapped to ``SDFH`` in the floorplan stage, the core sized from the scan
netlist at 62%, macros placed in four bands by query, pins by edge, taps and
the power grid, timing-driven global placement, then design and setup repair
with the slow and fast corners loaded.

The first attempt stopped in ``check_placement``. The halos were hard
placement blockages drawn around each macro after the taps, and 2,865
endcaps stood inside them. The halos are now the rows cut away by the tap
stage (1.5 um on the sides, 0.54 um at the ends), with no blockage.

.. code-block:: text

   slow  setup wns     43.6 ps  tns        0.0 ps  hold wns     12.2 ps
   fast  setup wns    163.2 ps  tns        0.0 ps  hold wns     -8.4 ps
   cells 121448, scan flops 22707, SLVT 5034 (4.1 %), cell area 18258.6 um2
   Design area 26152 um^2 65% utilization.

A global route for the congestion map ended with no overflow, 23% of the
tracks used, and 2.5% of the die above the capacity of detailed routing at
its tightest spot (120%).

Repair swapped about 7,000 cells to SLVT, which left the share at 4.1%,
well under the 32% limit.

The hold misses are all on SRAM read addresses at the fast corner, with
ideal clocks. Hold is repaired after the clock tree, where the skew exists.

Result
------

The eight-lane design met the clock at placement with 44 ps to spare, but at
121,448 cells it is half again the planned size. LANES was then set to 5.
