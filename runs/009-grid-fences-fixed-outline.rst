Power grid over the macros, loop fences and fixed outline
=========================================================

Run 017 is the block on the RTL of commit aba6c8a with three changes to the
layout scripts: a stronger grid over the middle macros, fences for the two
one-cycle loops, and an outline that no longer follows synthesis.

Static drop
-----------

The first whole sign-off (run 010) failed ir on both rails:

.. code-block:: text

   fail drop/VDD: 3.2829 % (at most 3), 23 mV at lane[2].reassembler.shadow.macro (83.236, 114.144)
   fail drop/VSS: 3.276 % (at most 3), 22.9 mV at lane[2].reassembler.shadow.macro (83.236, 113.76)

Sign-off feeds each net along its seven M9 straps, so the worst drop falls
on the macros halfway between two straps (x 79 to 87 um, with VDD straps at
73.6 and 95.2 um). Of the 164 mW, 131 mW are in the 16 macros, about 12 mA
a macro at 0.7 V. Each macro's supply pins are M4 bars across its width,
and the core's M5 straps at 5.4 um crossed a two-port macro (8.36 um wide)
with a single 0.12 um strap a net. That strap took the whole macro current
through 44 vias and then along thin M5 to the M6 straps. Above it, the M8
straps at 21.6 um left up to 10.8 um of M7 between an M7 strap and the mesh.

We rebuilt run 010's routed layout with candidate grids and solved it as
sign-off does (same powers, resistances and feed points), one minute a try:

===================================================== ====== ======
Grid                                                  VDD    VSS
===================================================== ====== ======
run 010 as built                                      3.28%
M7 at 5.4 um                                          2.39%
M8 and M9 at 10.8 um                                  2.31%
macro M5 straps at 2.16 um                            2.51%
macro M5 at 1.08 um, M8 and M9 at 10.8 um             1.29%
macro M5 at 2.16 um, M8 at 10.8 um (chosen)           1.63%  1.75%
===================================================== ====== ======

The chosen grid keeps the block's pins as they were (seven M9 straps a net
at 21.6 um) and adds nothing to M6 and M7, so signal routing only loses M5
over the macros:

- Each macro has its own M5 straps every 2.16 um, with a via on every M4
  bar they cross, and the core's M6 straps above them. A two-port macro now
  has four straps and 176 vias a net, a boundary map eight and 224.
- M8 runs at 10.8 um, half the M9 pitch.

Global routing of run 017 ends without overflow, and detailed routing with
no violation. The tightest area is 121% of capacity at (39.9, 47.9), behind
lane 0's value store.

Loop fences
-----------

See the loop record (section After placement constraints). The fences hold
every loop beside its macro. No loop lost more than 19 ps, and the block's
slack at placement stayed at 5 ps. The first routed run with them (run 016)
missed setup by 1.6 ps on the ``seq_done_ready`` input:

.. code-block:: text

   ingress.head_window[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL) 1098.45 1100.06   -1.61 (VIOLATED)

Repair now keeps 10 ps of setup margin (``SETUP_SLACK_MARGIN``), which
closed the path at +10.8 ps for 647 more cells and 2.8 points more SLVT.

Fixed outline
-------------

The floorplan stage took its outline from the synthesized area at 62% on
every run. It now reads ``DIE_AREA`` and ``CORE_AREA`` and stops when the
netlist fills the core to more or less than 62% +- 1 point. The values are
those of the last derived floorplan on the frozen RTL, whose DEF came out
byte for byte the same with the fixed settings:

=========== ============================== ==================
Area        Corners (um)                   Width x height (um)
=========== ============================== ==================
die         (0, 0) to (142.668, 197.91)    142.668 x 197.91
core        (2.16, 2.16) to (140.508, 195.75) 138.348 x 193.59
=========== ============================== ==================

.. code-block:: text

   PASS utilization: 62.0% (cells 11,714 um2 + macros 4,896 um2 over core 26,783 um2), target 62 +- 1
   PASS outline: die 142.67 x 197.91 um (1.387), core 138.35 x 193.59 um (1.399)

Results
-------

============================ ============ ============ ============
Figure                       run 014      run 016      run 017
============================ ============ ============ ============
static drop VDD / VSS        3.28% (010)  -            not measured
WNS at SS, routed            +7.2 ps      -1.6 ps      +10.8 ps
hold at FF, routed           +6.4 ps      +5.7 ps      +5.9 ps
placed cells                 86,683       87,697       88,344
SLVT share                   7.1%         6.0%         8.8%
design area                  17,744 um2   17,858 um2   17,945 um2
router violations            0            0            0
============================ ============ ============ ============

``make routed-checks`` and ``make targets`` pass on run 017.

Not checked
-----------

- Run 017 was made with 4 threads on cores 4 to 7 while a sign-off run
  held the others, so its figures may differ slightly from a run at the
  flow's 8 threads.
- The whole sign-off, the early run, equivalence, the scan shift and the
  four-state runs were not run on run 017.
- The grid trials used run 010's layout and powers (1.63% and 1.75% with
  the chosen grid). Sign-off's power and ir checks on run 017 had not
  finished when this was written, nor had its slack, electrical and clock
  checks.
