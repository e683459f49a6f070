First clock trees and routes
============================

Runs 007 and 008 took the block from the stitched placement through the
clock trees, global routing and detailed routing for the first time. The
scan chains are stitched after global placement: fifteen chains of 1,018
core_clk flops in vertical strips and one chain of the 91 reg_clk flops of
the register front end. Each core strip runs south on its west half and back
north on its east half, so that both ends lie near the scan pins. The hops
average 1.6 um and the chains hold 24.7 mm of wire in all.

Macro clock pins
----------------

The macros' clock pins are taken off the clock net before the tree is built
and joined to the register tree afterwards. The first try hung each pin on
the nearest ungated leaf net. A macro clock pin loads 25 fF, and the leaf
that took lane 0's shadow and lane 1's value store rose to 109 fF with a
355 ps slew:

.. code-block:: text

   10  109.2  354.6  179.2  383.6 ^ clkbuf_leaf_129_core_clk/Y (BUFx4_ASAP7_75t_L)
              275.1   37.5  421.0 ^ lane[0].reassembler.shadow.macro/rclk

Each macro now gets a ``BUFx8`` of its own, fed from the net that feeds the
nearest leaf buffer, so it stands level with the leaves. The macro pins then
arrive at 296 ps or less at SS against 218 to 276 ps at the registers.

West-facing macros
------------------

Global routing ended with no overflow and -1.1 ps at SS, but detailed routing
stopped at 2,181 violations after five rounds, with the count no longer
falling. Every marker lay on the pin edge of a macro placed R0 (pins west):

.. code-block:: text

   Violations left: 1026 Metal Spacing on M4, 466 Short on M4, 305 Lef58EolKeepOut on M4 ...
     33 at ( 69.97 34.61 ) - ( 70.08 36.00 ): more nets than tracks

   markers by x:  104 um 1,060   70 um 724   8 um 352   elsewhere 25

The macro pins are 24 nm squares on M4 at the macro edge. The macros are
snapped to 0.432 um, nine M5 pitches, so a west-facing macro has every pin
centred on one M5 track. The router then puts each pin's via on that track
and the pins along the edge fight for it. A macro facing east has its pins
0.016 um off the tracks and routed clean. West-facing macros now move east
by 0.032 um (``MACRO_WEST_PIN_SHIFT``), which puts their pins off the tracks
in the same way.

========================== ============ ============
Figure                     run 007      run 008
========================== ============ ============
WNS at SS, global route    -1.1 ps      +8.8 ps
hold at FF, global route   +15.0 ps     +15.0 ps
global route overflow      0            0
router violations          2,181        0
placed cells               90,943       91,245
========================== ============ ============

Repair behind the tree added 8,370 hold buffers in run 007, most of them on
the chains' SI pins, where the hold margin of 15 ps meets the skew between
neighbouring leaf clusters. Run 008's final timing was read without the
extracted wires (the SPEF was written but not read back) and is not given.
