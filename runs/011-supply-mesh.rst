Supply mesh filled in after routing
===================================

Sign-off feeds each rail over its block pins, the full length of its M9
straps, and run 017 read 1.74% there. A chip grid does not promise that.
Run 021 fed the same layout only at points, one a rail every 21.6 um along
each of the seven M9 straps of a net (63 points a rail), and VDD read 3.20%,
over the 3% limit.

Cause
-----

We read the voltage map of run 021 (``ir/VDD.voltage.csv``) in 10.8 um tiles.
The drop formed a broad bowl over the whole die, about 1.5% far from any
macro and 2 to 2.9% across the middle bands, with the peak of 3.2% at the
pins of lane 3's value store. Fed along the straps, the same layout read
1.74%, so about 1.5 points of the 3.2 built up laterally in M8 and M9 between
the feed points. M9 is thin (0.4 ohm a square in sign-off), and a 1.6 um
strap 10.8 um long from its feed point is 2.7 ohm. The macro peaks came on
top, from the M4 to M7 stack under each macro.

The kit's deck allows M8 and M9 up to 2 um wide and wants 1 um between wide
straps, so wider straps could not carry the current. More straps could: at a
pitch of 5.4 um a pair of 1.6 um straps leaves 1.2 um to the next pair, and
the old 21.6 um lines stay among the new ones, so the same feed points still
land on a strap of their net.

Fix
---

A first try set M8 and M9 to a pitch of 5.4 um in the pdn stage. The whole
flow then ran again, and global placement came out different (87,409 cells
and +1.1 ps of setup in the flow's report, against 88,344 and +10.8 ps), since
the placer sees the power straps. So the grid is left as it was up to
routing, and a new stage after fill (``flow/supply_mesh.tcl``, 5_5_mesh)
adds the missing M8 and M9 straps, their vias on every crossing with an M7
or M9 strap of the same net (copies of the via arrays that pdngen placed on
the old crossings), and the new M9 straps as pins. The DEF's COMPONENTS and
NETS sections are byte-identical before and after the stage, so no cell or
signal wire moved. M8 now runs over the M7 signal wires at twice the
density, which cost about 1 ps of setup in the flow's extraction.

``make ir-points`` writes a copy of the sign-off configuration with a
``[power]`` table of feed points (``signoff/point_feeds.py``, 21.6 um in x
and y on the straps of the first grid line, starting at y = 10.8 um) and
runs the power and drop checks on it. On the layout before the stage it
writes the same 63 points a rail as run 021.

Results
-------

=========================================== ============== ==============
Figure                                      before (017)   after (023)
=========================================== ============== ==============
M9 straps a net, M8 straps a net            7, 18          25, 35
Drop fed along the M9 straps, VDD / VSS     1.74% / n.a.   1.06% / 1.26%
Drop fed at 63 points a rail, VDD / VSS     3.20% / 2.89%  1.81% / 1.59%
Setup slack at SS, flow's extraction        +10.8 ps       +9.6 ps
Setup slack at SS, sign-off                 +6.8 ps        +5.8 ps
Hold slack, sign-off                        +5.7 ps        +5.8 ps
Placed cells, signal wires                  88,344         unchanged
=========================================== ============== ==============

The before column is run 017 with its whole sign-off (run 020) and the
point-fed run 021. The after column is run 023 (the flow of commit 66d0260:
the stages of run 017 up to fill, then the mesh stage and the final stage; a
second run of the same flow from the floorplan on gave the same COMPONENTS and
NETS), the point-fed run 024 and the whole sign-off run 025. Every drop figure rests on
3 mW a macro added to the fake macros' typical Liberty power (165 mW on the
workload at TT) and is an estimate. The VSS figure of run 020 was not kept.

.. code-block:: text

   supply mesh: 36 M9 and 34 M8 straps added
   run 024   PASS  ir   drop/VDD 1.809 % (at most 3), 12.7 mV at lane[3].expander.value_store.macro (74.196, 114.144)
                        drop/VSS 1.5853 % (at most 3), 11.1 mV at lane[3].expander.value_store.macro (74.196, 113.76)
   run 025   PASS  ir   drop/VDD 1.061 % (at most 3), 7.43 mV at lane[3].expander.value_store.macro (74.196, 114.144)
                        drop/VSS 1.2597 % (at most 3), 8.82 mV at lane[3].expander.value_store.macro (74.196, 113.76)
             SIGNOFF PASS mlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run 024 used the first version of ``signoff/point_feeds.py``, which read
every added M9 pin with the origin of the first one and so listed 225
points a rail, all on the same 63 places. The fixed script lists the 63
points once. Repeated points feed the same node, so the figure does not
depend on it.

In run 025 each rail carries 236 mA on the workload at TT. Over the block
pins the current a strap takes from the chip runs from 0.3 to 32 mA on VDD
(mean 9.4 mA) and from 2.7 to 17 mA on VSS, highest on the straps that lie
over the M7 straps of their net. Neither the kit nor the limits give a
current density limit for M8 and M9, so nothing was judged against one.

Not checked: the drop at the SS or FF corner, and any feed pattern other
than the one above.
