One-cycle loops before and after restructuring
==============================================

Two loops in the block must close in one cycle of core_clk (900 ps) with no
flop inside them. The queue's select loop reads the counts and occupancy
flags, picks the base bucket, pops one entry a ready lane and writes the
counts back. Each lane's merge loop reads its reassembler's run register and
the merge stage, merges the returning bit and writes the run register back.
Runs 011 and 012 place the block with the same scripts, first on the RTL of
commit 044be78, as the queue and ingress were first written, and then on the
RTL of commit d26d687.

What was restructured
---------------------

In the first RTL the queue classified each head against the window base in
the head's own cycle. It subtracted the base from the head's delta, chose
the target FIFO's count and region count through a multiplexer over every
lane and bucket, and only then decided between store, spill and wait. That
decision ends in the same counts that the pop updates, so the store logic
sat inside the select loop. With the scripts of that time the store path
had about 1 ps of margin, and 30 ps after the change below.

Commit 81d0ba1 took that work out of the cycle:

- The ingress keeps each held event's window class (late, at the base,
  beyond the window, bucket) in flops. The next class is worked out against
  each base that can follow, and the handshake picks one.
- The queue keeps three flags per lane and bucket (``fifo_room``,
  ``fifo_empty``, ``region_room``), computed from the next-state counts, so
  the store decision reads flops instead of the counts.
- Each port's outcome is worked out as the first and as the second head,
  and ``head_first`` picks between them at the end.
- The count and flag updates are split into the part known from flops and
  this cycle's writes, and the pop makes the last two-way choice.

Commit 2697771 (run 006) then let only the first grant after a reset set the
window base, which took ``seq_grant_delta`` off the window-class paths. The
pop path did not change, since it already ran from the registered one-hot
``bucket_eligible`` and the counts through an AND-OR. The reassembler is
the same in both commits, so the merge loops differ only by placement.

How the loops are measured
--------------------------

``flow/loop_report.tcl`` finds each loop by query on the placed database.
The closing registers are taken by name (the queue's ``fifo_count``,
``region_count``, the three flags, ``bucket_occupied`` and ``lane_busy`` for
the select loop, each lane's ``run_*`` registers for its merge loop). A
loop's cells are those registers plus every cell that lies both in their
fan-out and in the fan-in of their data pins, with the walk stopped at
flops and macros. Scan pins are left out. The report gives the worst slack
at SS from the registers back to themselves, the logic depth of that path,
the cell count, the bounding box, the box that holds the central 80% of the
cells in x and y, the centroid and the worst paths into each loop from
outside it. Both runs took their RTL with ``git archive`` into
``build/loops/before/rtl`` and ``build/loops/after/rtl``, and
``VERILOG_FILES`` listed that copy's files with ``mlb_pkg.sv`` first. The
commands for the second run were:

.. code-block:: text

   make place RESULTS_DIR=build/loops/after/out REPORTS_DIR=build/loops/after/out/reports \
     LOG_DIR=build/loops/after/out/logs NUM_CORES=4 PNR_CPUS=11-14 VERILOG_FILES="build/loops/after/rtl/mlb_pkg.sv ..."
   make tcl SCRIPT=flow/loop_report.tcl RESULTS_DIR=build/loops/after/out REPORTS_DIR=build/loops/after/out/reports
   LOOP_IMAGE=build/loops/after/out/loops_after_full.png make tcl SCRIPT=flow/loop_report.tcl \
     'PNR_RUN=$(VIEWER_RUN) -gui' RESULTS_DIR=build/loops/after/out REPORTS_DIR=build/loops/after/out/reports
   convert build/loops/after/out/loops_after_full.png -resize 50% -colors 64 PNG8:doc/images/loops_after.png

The first run used the same commands in ``build/loops/before``.

Results
-------

All slacks are at SS, placement estimates with ideal clocks. Depth counts
the cells between the two registers of the worst path. Boxes and centroids
are in um from the die origin, and the core runs from (2.2, 2.2) to about
(140, 195).

============ === ======== ===== ===== ================================ ==============
Loop         Run Slack ps Depth Cells Bounding box                     Centroid
============ === ======== ===== ===== ================================ ==============
select       011 93.0     23    1300  (4.2, 47.5) to (96.1, 151.2)     (21.5, 122.5)
select       012 166.1    12    1285  (2.3, 38.3) to (68.0, 122.8)     (11.3, 67.2)
merge lane 0 011 250.8    10    628   (88.6, 104.0) to (101.4, 156.9)  (94.3, 115.9)
merge lane 0 012 235.4    12    622   (65.1, 133.7) to (87.4, 167.7)   (76.4, 140.9)
merge lane 1 011 245.0    11    642   (76.6, 23.8) to (132.9, 170.1)   (122.3, 41.3)
merge lane 1 012 198.4    10    629   (103.0, 26.5) to (128.1, 154.2)  (119.6, 44.4)
merge lane 2 011 256.0    11    616   (69.6, 126.6) to (102.7, 182.5)  (91.4, 133.9)
merge lane 2 012 350.2    11    663   (78.0, 120.7) to (97.7, 176.3)   (91.3, 134.7)
merge lane 3 011 269.6    11    648   (113.7, 98.3) to (124.4, 166.1)  (118.3, 112.8)
merge lane 3 012 274.0    12    663   (101.7, 110.2) to (128.2, 173.9) (120.0, 122.1)
merge lane 4 011 230.9    11    620   (71.7, 157.1) to (102.1, 187.1)  (95.5, 167.8)
merge lane 4 012 286.9    10    627   (89.4, 156.9) to (101.7, 188.2)  (95.9, 169.4)
============ === ======== ===== ===== ================================ ==============

The select loop gained 73 ps and lost half its depth. Its worst path in run
011 ran from a count through the target-count multiplexer of the store
decision into ``bucket_occupied``, and in run 012 it runs through the pop
alone. The loop now holds 60 more registers (the flags) and 75 fewer gates.
The paths that feed the select loop from outside moved as well:

========================================== ================== ==================
Path into the select loop's registers      Run 011            Run 012
========================================== ================== ==================
store, from the ingress and sequencer port 52.6 ps, depth 27  113.9 ps, depth 17
lane_ready and ``blocked``                 167.9 ps, depth 10 137.7 ps, depth 12
whole block, WNS at SS                     44.7 ps            15.2 ps
hold at FF, not repaired at placement      -6.9 ps            -7.7 ps
placed cells                               80,647             81,917
========================================== ================== ==================

The store path now has twice the margin, but the block's worst path moved
into the ingress, where the registered window class takes the done
handshake from its pin (``seq_done_ready`` into ``ingress.head_window``,
15.2 ps), as in run 006. With the current scripts the first RTL's store
path shows 52.6 ps rather than the 1 ps seen when it was written. The merge loops kept 198 ps or more in both runs. With identical RTL
their slack still moved by up to 94 ps between the runs (lane 2), which
shows how much placement alone changes these figures.

Report lines of run 012:

.. code-block:: text

   overflow macro (8.2 82.1) (16.6 115.7)
   select   cells  1285  registers  169  centroid (11.3 67.2)  spread 8.7 um
   select   box (2.3 38.3) (68.0 122.8)  central (4.3 56.3) (16.3 76.8)
   select   loop  slack   166.1 ps  depth 12  queue.fifo_count[32]$_SDFF_PP0_/QN -> queue.fifo_count[35]$_SDFF_PP0_/D
   select   entry slack   137.7 ps  depth 12  lane[3].expander.read_valid$_SDFF_PP0_/QN -> queue.fifo_count[29]$_SDFF_PP0_/D
   select   store slack   113.9 ps  depth 17  ingress.head_window[6]$_DFFE_PP_/QN -> queue.bucket_occupied[1]$_SDFF_PP0_/D
   merge_1  cells   629  registers  138  centroid (119.6 44.4)  spread 16.7 um
   merge_1  box (103.0 26.5) (128.1 154.2)  central (115.9 28.5) (124.7 44.1)
   merge_1  loop  slack   198.4 ps  depth 10  lane[1].reassembler.run_slot[2]$_DFFE_PP_/QN -> lane[1].reassembler.run_orig[56]$_DFFE_PP_/D

Placement
---------

In the pictures the select loop is green and the five merge loops are
yellow.

.. image:: ../doc/images/loops_before.png
   :alt: Run 011, loop cells on the placed block

.. image:: ../doc/images/loops_after.png
   :alt: Run 012, loop cells on the placed block

The loops do not sit where the specification puts them (section Floorplan,
control cluster and bands):

- The select loop stays in one compact group on the west edge (mean
  distance from its centroid 12.5 um in run 011 and 8.7 um in run 012), but
  not at mid-height beside the overflow macro (y 82.1 to 115.7). Its central
  box lies just north of the macro in run 011 (y 117 to 131) and 5 to 26 um
  south of it in run 012 (y 56 to 77). Its outermost cells reach x = 96 um
  (run 011) and 68 um (run 012) in the bands.
- The registers behind lane_ready (``popped_valid``, ``read_valid`` and the
  mask FIFO count) stay in the expanders in the bands, up to about 120 um
  from the select loop, and ``crossbar.blocked`` stands in the east column
  near x = 115 um. The specification (section Timing budget at SS) has
  these inputs held in flops inside the control cluster. In the RTL
  lane_ready is formed from the expander's own registers, and this path is
  now the select loop's tightest input (137.7 ps).
- The merge loops of lanes 2 and 4 sit beside the pin sides of their
  shadows. Those of lanes 1 and 3 sit east of their shadows, behind the
  macro's back and toward the crossbar column (x 116 to 125), so the read
  data goes around the macro. Lane 0's merge loop sits in the middle band
  in both runs, with its centroid 75 um (run 011) and 100 um (run 012)
  north of the centre of its own shadow (y 23.8 to 57.4).

Nothing in the flow holds these cells. Global placement places them freely
around the macros, which is why the select loop moved by about 55 um
between two runs. We suggest a placement region, or at least a cluster, made by query
before global placement in the same way as the macros: one for the select
loop's registers and cells beside the overflow macro at mid-height, which
would also keep room for the stepping B cells, and one for each reassembler
between its band's shadows. The flow has not been changed.

After placement constraints
---------------------------

The flow now fences both loops before global placement
(``flow/loop_fences.tcl``). The cells of each loop are found by the same
query as in the report (``flow/loops.tcl``), after synthesis buffers are
removed, and put into an exclusive region of their own:

- The select loop goes beside the overflow macro's back, into the gap
  between the boundary maps of lanes 2 and 3 that the macro's top edge
  faces, plus the queue column just north of the macro. The strip along
  the word pins beside the macro stays free for the ingress.
- Each merge loop goes into a 4.32 um strip along its shadow's pin edge,
  centred on the macro. Lanes 0, 2 (shadows facing east) and 1, 3, 4
  (facing west) sit on the two sides of the reassembler column.
- A fence holds its cells at 50% of its area (``LOOP_FENCE_DENSITY``) and
  keeps 1 um (``LOOP_FENCE_CHANNEL``) beyond a macro's pin halo, where the
  macro inputs' hold buffers go. Buffers that repair adds to a loop join no
  fence, so a loop's full box still reaches beyond it.

.. code-block:: text

   fence select    1277 cells  170.6 um2 in  322.5 um2 (17.10 108.54 34.43 122.58) (4.66 116.22 17.10 122.58)
   fence merge_0    602 cells   94.1 um2 in  188.2 um2 (90.35 18.77 94.67 62.35)
   fence merge_1    570 cells   92.8 um2 in  185.6 um2 (97.32 19.08 101.64 62.04)

Both placements below use the RTL of commit aba6c8a, the fixed outline and
the same settings at 8 threads, once without fences and once with them.
Slack is at SS on placement estimates, as above.

============ ======= ======== ===== ================================ ==============
Loop         Fences  Slack ps Depth Central box                      Centroid
============ ======= ======== ===== ================================ ==============
select       no      150.4    15    (18.5, 109.2) to (37.1, 122.4)   (27.8, 114.6)
select       yes     166.8    18    (8.1, 110.3) to (32.3, 121.6)    (21.4, 116.7)
merge lane 0 no      235.0    13    (81.5, 74.1) to (95.8, 82.5)     (89.0, 83.4)
merge lane 0 yes     356.8    9     (91.1, 27.4) to (94.4, 54.4)     (92.8, 41.3)
merge lane 1 no      262.1    10    (117.3, 30.6) to (127.4, 44.1)   (121.9, 45.7)
merge lane 1 yes     254.8    12    (98.0, 25.5) to (101.4, 52.8)    (99.8, 39.6)
merge lane 2 no      304.7    10    (90.2, 114.6) to (99.6, 133.2)   (94.4, 125.1)
merge lane 2 yes     303.2    11    (91.1, 100.0) to (94.3, 130.0)   (92.7, 115.4)
merge lane 3 no      251.9    12    (96.4, 98.1) to (119.3, 113.8)   (107.3, 109.3)
merge lane 3 yes     302.5    13    (98.0, 97.1) to (101.4, 125.4)   (99.8, 111.5)
merge lane 4 no      309.2    12    (94.1, 153.0) to (107.2, 173.7)  (99.2, 162.9)
merge lane 4 yes     290.7    13    (97.7, 155.7) to (101.4, 182.9)  (99.6, 169.6)
============ ======= ======== ===== ================================ ==============

================================== ============ ============
Figure                             no fences    fences
================================== ============ ============
select entry (lane_ready)          101.3 ps     128.4 ps
select store (ingress)             88.6 ps      111.4 ps
whole block, WNS at SS             4.7 ps       5.0 ps
hold at FF, not repaired yet       -6.6 ps      -7.5 ps
================================== ============ ============

Every loop now sits where the specification puts it. Lane 0's merge loop
moved from 26 um north of its shadow (y 23.8 to 57.4) to its pin edge, and
lanes 1 and 3 no longer sit behind their macros' backs. The select loop's
centroid is 1 um above the overflow macro's top and 4.8 um east of its back.
No loop lost more than 19 ps (lane 4, which keeps 290 ps), and the block's
worst path at placement did not move.

The routed run with fences at these settings (run 016) missed setup by
1.6 ps at SS on ``seq_done_ready`` into ``ingress.head_window[1]``, the
north-edge input that has been the block's worst path since run 006. With
10 ps of setup margin in repair (run 017) it closed at +10.8 ps. We kept the
fences as they are, since the miss is on an input path outside the loops.
The picture shows run 017's
placement, with the select loop in green and the merge loops in yellow:

.. image:: ../doc/images/loops_placed.png
   :alt: Run 017, fenced loop cells on the placed block

Its report lines:

.. code-block:: text

   select   cells  1282  registers  169  centroid (21.4 116.7)  spread 8.6 um
   select   loop  slack   186.8 ps  depth 18  queue.fifo_room[5]$_SDFF_PP1_/QN -> queue.fifo_room[1]$_SDFF_PP1_/D
   select   entry slack   120.9 ps  depth 14  lane[2].expander.popped_valid$_SDFF_PP0_/QN -> queue.fifo_count[19]$_SDFF_PP0_/D
   select   store slack   132.6 ps  depth 21  ingress.head_window[3]$_DFFE_PP_/QN -> queue.fifo_room[1]$_SDFF_PP1_/D
   merge_0  loop  slack   366.0 ps  depth 11  lane[0].reassembler.run_slot[2]$_DFFE_PP_/QN -> lane[0].reassembler.run_word[13]$_DFFE_PP_/D

Routed figures
--------------

The figures above are placement estimates. We timed the loops again on the
signed-off layout of run 017 (RTL of commit aba6c8a, with the fences), as
the flow now builds it with the supply mesh stage, which leaves its cells
and signal wires as they were. We took both its placed database and its
routed one. With ``LOOP_STAGE=6_final`` the report reads the routed database
as the final stage does, with the propagated clock tree and the SPEF that
this stage extracted for both corners. It then gives setup at the slow
corner (SS) and hold at the fast corner (FF) for each set of paths, and for
each path the distance from its start register to its end register and its
length from cell to cell, both in x plus y. A loop's cells are found by the
same query as at placement, so the buffers that repair added after placement
are counted. Without ``LOOP_STAGE`` the report is the placement mode above,
and its output is unchanged. The commands, on cores 8 to 10:

.. code-block:: text

   make tcl SCRIPT=flow/loop_report.tcl REPORTS_DIR=build/loops/signed_off/place PNR_CPUS=8-10 NUM_CORES=3
   make tcl SCRIPT=flow/loop_report.tcl LOOP_STAGE=6_final REPORTS_DIR=build/loops/signed_off/routed \
     PNR_CPUS=8-10 NUM_CORES=3

The routed figures come from the flow's own extraction (the platform's RCX
rules), not from the sign-off command, which extracts the layout afresh. The
report run gives the same block figures as the final stage's report (setup +9.6
ps at SS, hold +5.9 ps at FF). On the layout before the supply mesh stage,
the whole sign-off of run 017 gave +6.8 ps and +5.7 ps from its own
extraction, against +10.8 ps and +5.9 ps from the flow's. The mesh moved the
loops' figures below by 4.5 ps at most (lane 0's lane_ready path, 106.0 ps
before). No loop path passes through a macro. The merge loops' entry paths
include the shadows' read data, whose setup at SS rests on the typical-only
SRAM views and is an estimate.

============ ====== ======== ======= ===== ===== =============================== ===============================
Loop         Stage  Setup SS Hold FF Depth Cells Bounding box                    Central box
============ ====== ======== ======= ===== ===== =============================== ===============================
select       placed 186.8    n/a     18    1282  (4.7, 86.7) to (50.5, 131.5)    (7.9, 110.3) to (32.2, 121.6)
select       routed 160.8    39.8    19    1291  (4.7, 88.0) to (50.6, 131.2)    (8.0, 110.3) to (32.2, 121.6)
merge lane 0 placed 366.0    n/a     11    644   (90.2, 23.5) to (95.0, 62.6)    (91.1, 27.4) to (94.4, 54.7)
merge lane 0 routed 309.7    36.4    14    721   (90.2, 22.9) to (95.5, 63.2)    (91.0, 27.1) to (94.5, 54.7)
merge lane 1 placed 256.2    n/a     12    624   (97.4, 22.4) to (115.7, 62.4)   (98.0, 25.5) to (101.4, 52.8)
merge lane 1 routed 224.3    40.9    16    730   (96.9, 22.4) to (115.8, 62.4)   (97.8, 25.8) to (101.4, 52.8)
merge lane 2 placed 309.1    n/a     11    627   (90.4, 96.7) to (94.7, 136.1)   (91.1, 100.0) to (94.4, 130.0)
merge lane 2 routed 234.3    35.9    15    712   (90.4, 96.7) to (94.7, 136.6)   (91.1, 100.3) to (94.5, 130.0)
merge lane 3 placed 302.1    n/a     13    653   (97.4, 93.4) to (108.5, 135.5)  (98.0, 97.1) to (101.4, 125.4)
merge lane 3 routed 270.8    35.1    13    723   (97.4, 93.4) to (105.5, 135.5)  (98.0, 97.1) to (101.4, 126.0)
merge lane 4 placed 286.6    n/a     13    643   (97.4, 150.7) to (114.4, 186.6) (97.7, 155.7) to (101.4, 183.2)
merge lane 4 routed 269.2    35.0    13    731   (97.4, 150.7) to (114.9, 187.9) (97.7, 155.7) to (101.4, 182.9)
============ ====== ======== ======= ===== ===== =============================== ===============================

Slacks are in ps and boxes in um. The placement mode reports no hold,
since hold is repaired only after the clock tree. Beside the earlier runs
(runs 011 and 012 are unfenced placements of older RTL):

============ ========== ========== ========== ========== ===========
Loop         011 placed 012 placed 017 placed 017 routed 017 hold FF
============ ========== ========== ========== ========== ===========
select       93.0       166.1      186.8      160.8      39.8
merge lane 0 250.8      235.4      366.0      309.7      36.4
merge lane 1 245.0      198.4      256.2      224.3      40.9
merge lane 2 256.0      350.2      309.1      234.3      35.9
merge lane 3 269.6      274.0      302.1      270.8      35.1
merge lane 4 230.9      286.9      286.6      269.2      35.0
============ ========== ========== ========== ========== ===========

From placement to the routed block the loops lost 17 to 75 ps, and every
loop keeps at least 160 ps at SS. Most of the select loop's 26 ps is clock,
since its launching register sees 281 ps of tree and the capturing one
244 ps, with 18 ps of reconvergence credit. Hold at FF is 35 to 41 ps on
every loop, on paths of one or two gates (a count into its room flag, and a
run register through its own enable multiplexer). The fences keep the cells
in place, so no box moved by more than 3 um. Timing repair after the clock
tree and after global routing added 68 to 104 hold buffers to each merge
loop, and in the select loop it replaced 29 gates with 36 remapped gates
and 2 buffers.

Inputs of the select loop
-------------------------

The lane_ready registers (``popped_valid``, ``read_valid`` and the mask FIFO
count) stay in the expanders, outside the select loop's fence. We took the
paths from them into the select loop's registers one lane at a time, with
``crossbar.blocked`` and each lane's group register (``group_port`` and
``group_slot_valid``), which the stepping B skip rule will read:

=============================== ======== ===== =========== ========= =======
Path into the select loop       Setup SS Depth Distance um Length um Hold FF
=============================== ======== ===== =========== ========= =======
lane_ready, lane 0              101.5    12    115.3       120.3     137.1
lane_ready, lane 1              147.9    12    136.6       144.2     130.0
lane_ready, lane 2              110.7    13    45.1        70.9      131.6
lane_ready, lane 3              140.3    13    49.6        92.9      133.9
lane_ready, lane 4              169.9    12    91.6        98.9      116.6
``crossbar.blocked``            253.1    11    118.4       122.3     116.3
group register, each lane       no path
``crossbar.port_free``          absent
store (ingress, sequencer port) 85.8     22    18.1        63.2      56.8
=============================== ======== ===== =========== ========= =======

The distance of the lane_ready registers does not matter in the base
revision. The worst of them (lane 0, 115 um away) keeps 101.5 ps at SS,
less than the loop itself but more than the store path from the ingress
(85.8 ps), which stays the select loop's tightest input, while the block's
worst path (9.6 ps) lies elsewhere. Of lane 0's path, ``popped_valid``
takes 122 ps to drive its load and one buffer on the way 96 ps. Every
lane_ready path keeps 116 ps or more of hold at FF.

No path runs from the group registers into the select loop in the base
revision, because the queue leaves ``lane_port`` unused. The layout has no
``crossbar.port_free`` register either. Nothing reads it in the base
revision, so synthesis removed it with the logic that forms its next value.

Stepping B puts its skip term where blocked enters each lane's pop, so we
measured the room at those gates. In every lane it is the C input of an
AO221 gate of the select loop, at the east edge of its fence (x = 34 um).
The skip term must settle there by the gate's required time. From the latest
output of the lane's group register, that leaves the room below for the wire
to the select loop, the multiplexer that picks the port's threshold bit and
the gate. Times are in ps after the clock edge at the core_clk pin, and the
distance runs from the farthest group register to the gate.

==== ======== =============== ================= ===== ===========
Lane Required blocked arrives group out settles Room  Distance um
==== ======== =============== ================= ===== ===========
0    683.8    430.7           375.7             308.1 127.0
1    706.2    430.8           376.1             330.2 155.5
2    705.5    431.0           383.1             322.4 116.3
3    689.6    436.2           391.5             298.1 112.6
4    708.7    431.8           368.0             340.7 111.2
==== ======== =============== ================= ===== ===========

As a yardstick, lane 0's lane_ready term leaves the same expander at 396 ps
and reaches its pop gate at 587 ps through one buffer and one full adder,
about 100 ps before the required time. A skip term with a port multiplexer
as deep as that adder would keep about the same 100 ps, and each further
gate level costs about 25 to 50 ps at SS. This is an estimate, because no
stepping B logic was timed. The compare of the free credit against the
threshold comes from registers and reaches the multiplexer's data inputs, so
it stays off this path if the new ``port_free`` registers are placed beside
the select loop.

Report lines of the routed run:

.. code-block:: text

   block    setup 9.6 ps at slow  hold 5.9 ps at fast
   select   cells  1291  registers  169  centroid (21.4 116.8)  spread 8.6 um
   select   loop       setup   160.8 ps  depth 19  distance  30.5 um  length  69.4 um  queue.fifo_room[5]$_SDFF_PP1_/QN -> queue.fifo_room[1]$_SDFF_PP1_/D
   select   loop       hold     39.8 ps  depth  1  distance   0.9 um  length   2.9 um  queue.region_count[59]$_SDFF_PP0_/QN -> queue.region_room[19]$_SDFF_PP1_/D
   select   ready_0    setup   101.5 ps  depth 12  distance 115.3 um  length 120.3 um  lane[0].expander.popped_valid$_SDFF_PP0_/QN -> queue.fifo_count[7]$_SDFF_PP0_/D
   select   group_0    setup no path
   select   port_free  no registers
   select   pop_0      required 683.8 ps  blocked 430.7 ps  group out 375.7 ps  room 308.1 ps  distance 127.0 um  _112016_/C (AO221x1_ASAP7_75t_L)
   merge_2  loop       setup   234.3 ps  depth 15  distance  35.9 um  length  46.9 um  lane[2].reassembler.run_slot[2]$_DFFE_PP_/QN -> lane[2].reassembler.run_word[19]$_DFFE_PP_/D
   merge_2  loop       hold     35.9 ps  depth  2  distance   0.0 um  length   3.2 um  lane[2].reassembler.run_orig[59]$_DFFE_PP_/QN -> lane[2].reassembler.run_orig[59]$_DFFE_PP_/D

Not checked
-----------

- The figures of runs 011 and 012 and of the fenced and unfenced
  placements are placement estimates with ideal clocks. Only run 017 was
  timed after routing.
- The routed figures rest on the flow's own extraction. The sign-off
  command's extraction was not used for the loops. On run 017 before the
  supply mesh stage it gave the whole block 4 ps less setup slack than the
  flow's.
- The shadow read data enters the merge loop from a macro whose Liberty
  view is typical only, with the 10% derate of the constraints in place of
  a slow view. Every path from the shadows is therefore an estimate.
- Each RTL was placed once. The merge loops, whose RTL did not change,
  moved by up to 94 ps and by tens of um between the runs, so one pair of
  runs cannot separate the restructuring from placement variation in the
  select loop's slack. Its depth (23 to 12) depends far less on placement.
- Setup was reported at the slow corner and hold at the fast corner, in
  the func mode only. Hold at the slow corner, the typical corner and the
  shift mode were not reported for the loops. Neither RTL of runs 011 and
  012 went beyond placement for this record.
- The fenced and unfenced placements were each made once. The lane_ready
  registers in the expanders are still outside the select loop's fence.
- The room for the stepping B skip term is measured at the base
  revision's pop gates. No stepping B logic was placed or timed, and the
  ``port_free`` registers that the rule reads are not in the base layout.
