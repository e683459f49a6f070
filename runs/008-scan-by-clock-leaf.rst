Scan chains by clock leaf
=========================

Run 010 met sign-off's slack but placed 101,510 cells, over the 100,000
that the planned 80,000 allows. Hold repair behind the tree found 14,973
ends under its 20 ps margin and put in 17,508 buffers. Of the 18,884 hold
buffers in the routed design, 14,371 drive an SI pin.

Cause
-----

The chains were stitched by location after global placement, before the
clock tree existed. In run 010, 4,599 of the 15,345 hops between flops went
from one clock leaf to another, with the capture leaf up to 15 ps later
than the launch leaf. Even a hop inside one leaf keeps only about 18 ps of
hold at FF on placement estimates, because SDFH gives QN 32 ps after the
clock and the SI pin asks 6 ps of hold beside the 8 ps of uncertainty:

.. code-block:: text

    32.30  176.80 v lane[0].expander.fifo_value[0][57]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     0.11  176.91 v lane[0].expander.fifo_value[2][57]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
     8.00  175.64   clock uncertainty
   -23.07  152.56   clock reconvergence pessimism
     6.32  158.89   library hold time
           18.03   slack (MET)

So the 20 ps margin put a buffer on nearly every SI pin (8,751 of the
10,746 hops inside one leaf were under 20 ps), and the hops across leaves
needed more (1,336 of them were under 10 ps).

Fix
---

- Between the tree and its repair, ``flow/scan_reorder.tcl`` stitches the
  chains again. The flops are grouped by the net on their clock pin, and
  each chain takes its leaves whole where it can. The strips, the run south
  and back north, the chain lengths (15 of 1,018 and the front end's 91),
  the scan pins and the synchronizer pairs stay as in the first stitch, so
  no chain ends on a first stage.
- Along a strip, the leaves whose centres fall in one 21.6 um step are
  taken from the latest clock to the earliest, so a crossing launches late.
  This took the crossings' shortfall under 10 ps from 668 to 427 ps in all,
  for 3.2 mm more chain wire (33 mm).
- Every DEF now gets its ``SCANCHAINS`` section traced from the SI nets in
  the database. ``build/flow/scan_chains.txt`` is written by the stitch and
  again by the reorder.

After the reorder, 14,786 hops stay inside a leaf and 559 cross. Before
repair, 89 SI pins are under 10 ps on placement estimates, against 1,340
in run 010.

Hold margin and ECO
-------------------

We compared each end's hold on the global routes with its hold after
detailed routing and extraction. The ends that repair left near the margin
lost almost nothing (in run 014, the 78 ends between 8 and 12 ps lost
0.8 ps at most). The largest losses, up to 15 ps, are on the gate_in inputs
into ``return_path.entry``, which start from 18 ps or more on global routes,
above any margin we would set. The margin is therefore back to 5 ps at both
repair stages. It moves the buffer count little (3,093 behind the tree at
10 ps in run 013, 3,121 at 5 ps in run 014).

A new stage, ``5_3_eco`` (``flow/hold_eco.tcl``), extracts the routed
database and puts hold buffers in front of each end under 3 ps
(``ECO_HOLD_SLACK_MARGIN``), one at a time and at most four an end. The
cells already placed stay locked, the changed nets are routed again, and
fill follows as ``5_4_fill``. A general hold repair is not used there,
because it also pads ends that meet the margin narrowly: on run 013's
routed database, with 8.5 ps at worst, it added 195 buffers. In run 014 no
end was under 3 ps and the stage changed nothing. To try the stage, we ran
it on run 014's routed database with an 8 ps margin:

.. code-block:: text

   before fast  setup wns    142.9 ps  hold wns      6.4 ps
   eco queue.fifo_value[2426]$_DFFE_PP_/SI          7.8 ps to   19.4 ps with 1 buffers
   eco regs.core.access_address[11]$_DFFE_PP_/SI    7.9 ps to   18.4 ps with 1 buffers
   eco regs.front.held_wdata[24]$_DFFE_PP_/SI       6.4 ps to   22.4 ps with 1 buffers
   after  fast  setup wns    142.9 ps  hold wns      8.0 ps

The three buffers took six nets to be routed again, with no violation
left after the router's second pass. The slacks on the eco lines count the
new wires as unrouted, and the last line is extracted after routing.

Results
-------

Run 013 was the trial at 10 ps, through the ECO stage. Run 014 is the flow
with these settings, from the synthesized netlist to GDS.

============================== ============ ============ ============
Figure                         run 010      run 013      run 014
============================== ============ ============ ============
hold margin behind the tree    20 ps        10 ps        5 ps
ends under it                  14,973       1,585        1,236
hold buffers behind the tree   17,508       3,093        3,121
hold buffers on global routes               829          907
hold buffers, routed design    18,884       3,874        3,984
of them on SI pins             14,371       265          243
placed cells                   101,510      86,462       86,683
design area                    18,898 um2   17,750 um2   17,744 um2
WNS at SS, routed              +2.9 ps      +3.0 ps      +7.2 ps
hold at FF, routed             +10.5 ps     +8.5 ps      +6.4 ps
router violations              0            0            0
============================== ============ ============ ============

Run 014's own report after extraction, and the targets on its routed DEF:

.. code-block:: text

   slow  setup wns      7.2 ps  tns        0.0 ps  hold wns     19.6 ps
   fast  setup wns    142.9 ps  tns        0.0 ps  hold wns      6.4 ps
   cells 86683, scan flops 15361, SLVT 6152 (7.1 %), cell area 12685.6 um2
   wiring faults 0
   PASS cells: 86,683 placed cells (range 60,000 to 100,000), 16 macros
   PASS chains: 16 chains (exactly 16)

Of run 014's hold buffers, 1,169 serve macro inputs, 731 flop D pins,
1,800 gate inputs on the way to them, 41 output ports and 243 SI pins.

Sign-off's slack and electrical checks pass on run 014. Its worst paths are
+12.2 ps of setup (func, SS) and +7.7 ps of hold (FF), against +4.5 and
+9.8 ps on run 010:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 653 s
   PASS  slack        36 of 36 items passed, 654 s
   slack  min  hold  0.007730  queue.fifo_value[2426]$_DFFE_PP_/SI

The scan shift simulation passes through all 16 chains of the routed
netlist, and the targets pass on both the placed and the routed DEF.

Not checked: the whole sign-off, the early run and equivalence on run 014.
Sign-off's clock check was still running when this was written.
