================================
Canvasback-MLB integration notes
================================

Canvasback-MLB is hardened flat as one block, top module ``mlb``, and the chip
places four copies, one for each evaluation quadrant. Each copy has five lanes
and 16 SRAM macros inside. The die is 142.668 x 197.91 um with a core of
138.348 x 193.59 um, 2.16 um in from each edge, fixed at the RTL freeze.
Two revisions share this outline, pins and grid: the base revision (``mlb``)
and stepping B (``mlb_b``). The 1.25 GHz grade (``mlb_fast``) has stepping
B's function at an 800 ps core period and drops into the same place (see
1.25 GHz grade below), and its metal revision (``mlb_fast_m1``) changes only
the grade's metal (see Metal revision of the grade). Port behaviour is in *Canvasback-MLB ports and
registers*, and the rules behind it are in the specification.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 10 32 10 10 38

   * - Edge
     - Ports
     - Pins
     - Layer
     - Placement
   * - West
     - word_in0, word_in1, word_out0, word_out1
     - 424
     - M4
     - Four groups of 14 um around mid-height, from south to north
       word_out0, word_in0, word_in1, word_out1.
   * - East
     - gate_out{p} and gate_in{p}, p = 0 to 7
     - 1,072
     - M4
     - Port p in the p-th eighth of the edge from the south (24.2 um each).
   * - North
     - reg_*, seq_*, core_clk, core_rst_n, reg_clk, reg_rst_n, scan_*
     - 158
     - M5
     - Anywhere along the edge, placed by the pin placer.
   * - Supply
     - VDD, VSS
     - 25 shapes each
     - M9
     - Straps 1.6 um wide over the full core height, one pair every 5.4 um
       (VDD centred at x = 8.76 + 5.4 k um, VSS at x = 6.16 + 5.4 k um).

Every signal port is buffered inside the block. Signals use M1 to M7 and the
block's own supply mesh takes M8 and M9, so the chip routes no signal over the
block. The pins are the same in both revisions.


Clocks and constraints
======================

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - func
     - shift
     - Notes
   * - core_clk
     - 900 ps
     - 10 ns
     - Every register but the register front end, and every macro.
   * - reg_clk
     - 8 ns
     - 10 ns
     - Asynchronous to core_clk. Register front end and its scan chain.

Setup uncertainty is 25 ps and hold uncertainty 8 ps on both clocks, with 5%
OCV (10% on the macros). Setup is checked at SS and hold at SS and FF. The
constraints are ``constraints/mlb_func.sdc`` and ``constraints/mlb_shift.sdc``,
both of which read ``constraints/mlb_common.sdc``.

* The two clocks are not grouped. Every path between them is bounded to 900
  ps without clock latency and has no hold check. The chip's timing must keep
  this bound on the crossings into and out of the block.
* core_rst_n and reg_rst_n feed only their synchronizers. They are bounded to
  900 ps with no hold check, and the clocks must run while either is low.
* Port delays count from the mean clock arrival at the block's port
  registers. The chip's clock tree must deliver core_clk to the block's pin
  so that this arrival lines up with its own launch and capture.

.. list-table:: Clock arrival inside the block, whole sign-off of run 025
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - Corner
     - Port registers, mean
     - Port registers, spread
     - All sinks
   * - core_clk
     - SS
     - 260 ps
     - 16 ps
     - 233 to 317 ps (the macros last)
   * - core_clk
     - TT
     - 193 ps
     - 12 ps
     -
   * - core_clk
     - FF
     - 156 ps
     - 9 ps
     -
   * - reg_clk
     - SS
     - 68 ps
     - 0.4 ps
     - 62 to 74 ps

.. list-table:: Port budgets in func mode
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - word_*, seq_*
     - core_clk
     - 405 ps
     - 405 ps
   * - gate_*
     - core_clk
     - 585 ps
     - 585 ps
   * - reg_*
     - reg_clk
     - 4 ns
     - 4 ns

The gate array's arbitration spends the rest of each gate-side cycle, so the
block leaves only about 290 ps inside for the pin wire and the flop. In shift
mode every port has 4 ns at 10 ns. Inputs are assumed to be driven by a BUFx4
and outputs to load 4 fF, or 6 fF on the gate-side outputs.

Hold margin in the chip's timing
--------------------------------

The block's own worst hold slack is +5.8 ps at FF beyond the 8 ps hold
uncertainty (run 025), and the hold ECO leaves every end at 3 ps or more in
the flow's own extraction. Flat timing of a chip has read hold inside a block
of this kit 4 to 6 ps worse than the block alone, from the chip's clock
arrival and wiring around the block. The chip should therefore time the
block's inner paths flat at FF with its full 8 ps of hold uncertainty and
keep at least 0 ps there, and report back any end under +2 ps, which the
block can mend with hold buffers in its own ECO stage.


Resets
======

core_rst_n is the quadrant's link reset, and the block expects its neighbours
to be reset with it. Each reset pin may change at any time. The block
synchronizes it in its own domain, and the clocks must run while it is low.

* Order. Assert core_rst_n to the block, the gate array's side of the eight
  gate-side ports and the sequencer's state for this bridge together. Hold
  the gate array's side and the sequencer in reset for at least four core_clk
  cycles after core_rst_n falls, so that the block's outputs have cleared,
  then release them in any order. The block takes 128 core cycles after the
  release for its sweep and shows nothing on its ports meanwhile.
* Gate array. It then holds no inbound credit, treats no outbound event as
  outstanding, and returns outbound credits only for groups received after
  the reset. It sends nothing on gate_in until credits arrive, which happens
  only after the first grant. It must return outbound credits as it takes
  events, not at the end of a delta, and never exceed the inbound credits it
  was given.
* Sequencer. It grants the delta that was open again once seq_grant_ready
  rises, and that grant sets the window base. After it, grants must be
  consecutive deltas. seq_sent falls no later than each grant handshake, and
  the next grant waits for the done handshake, seq_idle from every bridge,
  and a drained gate array (see *Canvasback-MLB ports and registers*, section
  Sequencer handshake).
* Engines. Word events that the block accepted before the reset and had not
  yet sent are lost. The first word on each slot afterwards sends every bit
  within its width.
* Register host. A core reset returns every register to its reset value and
  clears every map entry, and in stepping B it returns the threshold to 0.
  The host must load NET_BASE, RETURN_BASE, CONTROL, the credit limits and
  the maps again. The block does not hold its word ports for this, so the
  chip must keep the engines' words (or the sequencer's first grant) back
  until the load is done. An access that the core side had acknowledged
  before the reset completes, and any other is performed after the sweep.

After reg_rst_n alone the register front end takes no request while the reset
is applied, and reg_ack falls. An access in flight is then either finished
without an acknowledge or not performed, so the host must issue it again. The
host may raise reg_req as soon as the reset ends, and the front end takes the
request once the block's busy level reads low. No register value changes.


Power
=====

The chip's grid lands on the block's M9 straps, which are its only supply
pins. Inside, M9 and M8 form a mesh with one pair of straps every 5.4 um on
each layer, over M7 straps every 10.8 um, M6 and M5 straps every 5.4 um and
rails on M1 and M2. The macros' supply pins are on M4, under M5 straps of
their own every 2.16 um.

The requirement allows 3% static drop on each rail (21 mV at the 0.70 V of
the typical corner that sign-off uses), measured from the chip's supply to
any cell, so the chip's grid and the block share it. Sign-off checks the block
against the full 3% from its M9 pins, with an assumed 3 mW a macro added to
what the macros' Liberty views give (165 mW on the sustained workload at TT,
131 mW of it in the macros, an estimate).

.. list-table:: Static drop of the base revision, worst cell, estimate
   :header-rows: 1
   :widths: 50 25 25

   * - Feed
     - VDD
     - VSS
   * - Along the full length of every M9 strap (run 025, sign-off)
     - 1.06%
     - 1.26%
   * - At points every 21.6 um in x and y on the straps at
       x = 8.76 + 21.6 i um (VDD) and 6.16 + 21.6 i um (VSS), from y = 10.8 um,
       63 points a rail (run 024)
     - 1.81%
     - 1.59%

Feed rule. The chip's grid must contact every rail at least at the points of
the second row, or more densely, for the block's drop to stay within 1.9%.
That leaves 1.1% of the 3% for the chip's own grid from its bumps to the
block's straps. A coarser feed is not covered by these figures.

Each rail carries 236 mA on the workload at TT. Fed along the straps, the
current that a strap takes from the chip is at most 32 mA on VDD (mean 9.4
mA) and 17 mA on VSS. The kit gives no current density limit for M8 and M9,
and none was checked.


Hand-off views
==============

``make views-mlb`` writes the views of the base revision from its routed
layout in ``build/flow`` into ``build/views/mlb``, and ``make views-mlb_b``
does the same for stepping B from ``build/b/flow`` into ``build/views/mlb_b``,
and ``make views-mlb_fast`` for the 1.25 GHz grade from ``build/fast/flow``
into ``build/views/mlb_fast``, with the grade's period and budgets.
``make views`` writes all three. The layout itself is not rebuilt, so ``make
gds`` (or the stepping B or grade target) must have run first, and a
configuration whose layout lacks a file stops with that file's name. No view
is committed.

.. list-table::
   :header-rows: 1
   :widths: 12 22 34 32

   * - View
     - File
     - Rests on
     - Made by
   * - GDS
     - ``mlb.gds``
     - The layout's GDS merge. The two fake macros are empty cells.
     - Copy of ``6_final.gds``.
   * - Netlist
     - ``mlb.v``
     - The routed database, fillers left out.
     - Copy of ``6_final.v``.
   * - DEF
     - ``mlb.def``
     - The routed database.
     - Copy of ``6_final.def``.
   * - LEF
     - ``mlb.lef``
     - The routed database: die size, every signal pin with its layer and
       shape, VDD and VSS on the M9 straps.
     - ``flow/views_lef.tcl``.
   * - Liberty
     - ``mlb_SS.lib``, ``mlb_TT.lib``, ``mlb_FF.lib``
     - The routed block with that corner's SPEF and
       ``constraints/mlb_views.sdc``, func mode. The SRAM macros' typical
       views.
     - ``flow/views_timing.tcl``, one session for each corner.
   * - SPEF
     - ``mlb_SS.spef``, ``mlb_TT.spef``, ``mlb_FF.spef``
     - The routed wires and the kit's one set of extraction rules.
     - ``flow/views_timing.tcl``, in the same session as the corner's
       Liberty.
   * - SDC
     - ``mlb_func.sdc``, ``mlb_shift.sdc``
     - ``constraints/mlb_func.sdc`` and ``constraints/mlb_shift.sdc`` read on
       the routed block with both corners loaded.
     - ``flow/views_sdc.tcl``, written back by the timer.

Stepping B's files are named ``mlb_b`` and the grade's ``mlb_fast`` in place
of ``mlb``. The cell and
the macro are called ``mlb`` in both revisions, so the chip reads one
revision's views at a time.

Liberty corners
---------------

The SS view is at 0.63 V and 100 C, TT at 0.70 V and 25 C and FF at 0.77 V
and 0 C, each with the LVT and SLVT cells of its corner and the macros'
typical views. The SRAM macros have typical views only, so every figure of
these views that rests on them is an estimate. The kit has a single set of
extraction rules, so the three SPEF files carry the same resistance and
capacitance, as in the block's own sign-off.

Each corner is written in a session of its own, so that no figure of one
corner reaches another's view. The views SDC reads the func constraints
without their ``set_driving_cell`` lines, so that the clock port's driver is
not counted into every arc, and keeps their clocks, budgets, loads, derates
and exceptions.

Using the views
---------------

* The setup and hold arcs already hold the block's derates (5%, and 10% on
  the macros), because a check sets late data against an early clock and no
  single factor at the chip can rebuild it. The clock-to-output and clock
  tree arcs hold none, so the chip's own 5% on cell delays completes them.
  The chip must not derate the block's checks again (``-cell_check``).
* The chip times the block with propagated clocks. With an ideal clock the
  timer takes the block's clock tree delay off its output arcs.
* The Liberty views hold the func mode. Shift mode is timed from
  ``mlb_shift.sdc`` with the netlist and SPEF.
* The LEF closes M1 to M8 over the whole block except for a window around
  each signal pin (M4 on the west and east edges, M5 on the north edge), and
  closes M9 between the VDD and VSS pins. The chip therefore routes no signal
  over the block, and its M9 grid meets the block only on the block's straps.
* The SDC files name the register whose clock arrival the port budgets
  count from, so they need no helper of the sign-off installation. The
  reasons for each exception are in ``constraints/``.

View check
----------

``make views-check`` times each revision's netlist and SPEF again at each
corner with the views SDC, and sets the worst path's figures beside the
Liberty arcs (``checks/view_arcs.tcl`` and ``checks/view_arcs.py``). It takes
an input and an output of each kind of port: ``word_in0_valid``,
``word_out0_valid``, ``gate_in3_valid``, ``gate_out3_valid[0]``,
``reg_wdata[0]`` and ``reg_ack``. Inputs give setup and hold against their
clock, and outputs the late and early clock-to-output with the chip's 5%
derate, each rising and falling, at the ports' ideal slew and the SDC's load.
A difference over 3 ps fails, as does a missing pin, timing section or block
figure, a clock port with an arrival of its own (a driving cell back in the
views SDC), or a timing run that does not finish. ``make
views-check-selftest`` damages copies of the mlb views in eight ways and
expects each to fail.

``make views-mlb views-check-mlb`` on the base layout of commit 66d0260
gave these largest differences, in ps.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Setup and hold
     - Late clock-to-output
     - Early clock-to-output
   * - SS
     - 0.01
     - 0.64 (``word_out0_valid``)
     - 0.28 (``word_out0_valid``)
   * - TT
     - 0.01
     - 0.56 (``word_out0_valid``)
     - 0.26 (``word_out0_valid``)
   * - FF
     - 0.00
     - 0.50 (``word_out0_valid``)
     - 0.10 (``gate_out3_valid[0]``)

``make views-mlb_b views-check-mlb_b`` on the stepping B layout of release
1.1 (run 046) gave the same largest differences within 0.01 ps: 0.00 to
0.01 ps in setup and hold, 0.63, 0.56 and 0.51 ps in the late
clock-to-output of ``word_out0_valid`` at SS, TT and FF.
``make views-mlb_fast views-check-mlb_fast`` on the grade's layout of run
058 passes all 72 arcs, the largest difference 0.63 ps (run 064).

The check leaves out the LEF, the minimum period and pulse width arcs, and
slews and loads other than the SDC's.


Scan
====

Both revisions have full scan with 16 chains, shifted at 100 MHz (10 ns) in
the shift mode, with scan_en high. Chain k runs from scan_in[k] to
scan_out[k]. Chains 0 to 14 hold the core_clk flops, and chain 15 holds the
91 flops of the register front end on reg_clk, so no chain crosses clock
domains. The scan flops have only an inverting output, so a chain inverts
its data at every flop. ``build/flow/scan_chains.txt`` lists each chain's
flops in shift order, and the DEF holds a SCANCHAINS section.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Chains
     - Base revision
     - Stepping B
   * - 0 to 14 (core_clk)
     - 1,018 flops each
     - 1,018 to 1,021 flops, with the twelve new flops in chains 0, 1, 3,
       4, 6 and 14
   * - 15 (reg_clk)
     - 91 flops
     - 91 flops

The project's scan shift simulation shifts a pattern through every chain of
the routed netlist and checks it at scan_out. No ATPG patterns are made here.


Revisions
=========

Stepping B changes one rule of the queue's select loop: with a nonzero skip
threshold T in CONTROL bits [11:8], a lane whose waiting group's port is
short of credit is skipped, where the base revision stalls every lane after
any group lacks credit. With T = 0, the reset value, stepping B behaves as
the base revision at every port in every cycle. The pins, outline, grid,
clocks and constraints are the same, and only the block's contents differ.

* The chip picks one revision by the views it reads: ``build/views/mlb`` or
  ``build/views/mlb_b``. Both name their cell ``mlb``, so one chip holds one
  revision.
* Software reads ID bits [7:0]: 0x01 for the base revision, 0x02 for stepping
  B. In stepping B it enables the rule by writing T, with a read-modify-write
  of CONTROL, since lane_enable shares the register. We recommend T from 4 to
  8, which keeps full rate under the sustained workload. No nonzero T bounds
  the wait of a group while other lanes' smaller groups to its port keep
  coming (see the specification, section Stepping B).
* Stepping B was made as an ECO on the routed base database, so both
  revisions keep the same clock tree, macros and cell placement apart from
  the ECO's cells.


1.25 GHz grade
==============

The grade ``mlb_fast`` is stepping B's function, synthesized whole with its
own timing patch, closed at 800 ps at SS for the chip's 1.25 GHz variant. Its
ports behave as stepping B's in every cycle, so the software and protocol
notes of stepping B hold unchanged, ID bits [7:0] included.

Drop-in
-------

The die, core, ports, pin shapes, layers and pin order are the base
revision's, so the chip floorplan takes either grade in the same place. The
sign-off's frozen check holds them to the base's routed layout. The supply
straps and pins on M9 are placed by the same scripts at the same pitch, and
the 16 macros stand where the base's do. Only the views differ, and the chip
reads one grade's views at a time (``build/views/mlb_fast``, cell ``mlb``).

Budgets
-------

.. list-table:: Port budgets of the grade in func mode
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - word_*, seq_*
     - core_clk, 800 ps
     - 360 ps
     - 360 ps
   * - gate_*
     - core_clk, 800 ps
     - 520 ps
     - 520 ps
   * - reg_*
     - reg_clk, 8 ns
     - 4 ns
     - 4 ns

The budgets keep the base's share of the cycle (45% and 65%). The chip's
1.25 GHz variant keeps every block's share, so the gate array's side, flight
across the die included, must meet its 65% of 800 ps on its own side of the
pins. The paths between the clocks and from the resets are bounded to one
core period, 800 ps. Uncertainty, derates, corners, loads and drivers are
the base's. The constraints are the same files, read with CORE_PERIOD = 800,
CORE_PORT_BUDGET = 360 and GATE_PORT_BUDGET = 520 (the sign-off's modes and
``make views-mlb_fast`` set them).

Spare cells
-----------

The grade holds 72 clusters of spare cells (864 cells) for metal-only
changes, on a 21 um grid over the core, so that every point of the rows lies
within 15 um of a cluster. ``doc/mlb_fast_spares.csv`` lists every cluster's
cells and positions. Each cluster has one SDFHx1 scan flop, one XOR2x1, two
NAND2x1, two NOR2x1, one AO21x1, one BUFx2, three INVx1 and one TIELOx1. Every
input is tied low by the cluster's TIELOx1 and every output is open. The
spare flop is on no scan chain and its clock pin is tied low.

A metal-only change uses them as follows.

* Pick the cluster nearest the logic to change from the list. Cells of one
  cluster share a tie net, so take each input off ``spare_N_low`` before
  connecting it.
* Reconnect inputs and outputs with the router's incremental mode, leaving
  the base layers untouched, and route the touched nets again. The cells are
  placed and fixed already, so no placement step runs.
* A spare flop that is used must get a clock leaf from a nearby core_clk
  net and join a scan chain (or be listed as unscanned), since it has
  neither now.
* The change is checked as the stepping B ECO was: its netlist against the
  changed RTL, the frozen check against the layout before it, timing and DRC.

Scan
----

The grade has 16 chains as the base: chains 0 to 14 hold 1,021 or 1,022
core_clk flops each and chain 15 the 91 flops of the register front end.
The 72 spare flops are on no chain.


Metal revision of the grade
===========================

The metal revision ``mlb_fast_m1`` is the grade with eight sticky credit-empty
bits in STATUS[15:8] and ID[7:0] = 0x03 (see *Canvasback-MLB ports and
registers*, section Metal revision). Every other port, register and cycle is
the grade's. Its outline, pins, pin order, timing budgets and views are used
as the grade's, and it drops into the same place.

What changed
------------

Only metal. The ECO reconnects 58 of the grade's 864 spare cells on the
grade's routed database: 8 SDFHx1 flops (one a port, the credit-empty
registers), 17 AO21x1, 16 INVx1, 8 NOR2x1, 1 NAND2x1 and 8 BUFx2. Every cell,
fill included, keeps its master and place, and the clock tree its buffers.
``doc/mlb_fast_m1_spares.csv`` lists every spare cell with the name of the
register or role it took (column used_as), and ``make m1-spares-check`` holds
each of the 806 unused cells to its tie and open output.

.. list-table:: Layers whose masks change against the grade
   :header-rows: 1
   :widths: 30 70

   * - Layers
     - Change
   * - M2, M3, M4, M5, M6, M7
     - Wires of the rerouted nets
   * - V1, V2, V3, V4, V5, V6
     - Their vias
   * - Base layers, M1, V7, M8, V8, M9
     - None

The counts of changed shapes are in the run record *Metal revision of the
grade* (``make m1-mask-diff``). The chip's mask set therefore takes new M2 to
M7 and V1 to V6 for this revision and keeps every other mask of the grade.

Scan
----

The eight new flops join core chains 10 and 11 after crossbar flops on the
same clock leaf, so chains 0 to 14 hold 1,021 to 1,025 core_clk flops. The
chains stay 16, with the same ports, and ``make m1-scan-shift`` shifts through
all of them. The 64 unused spare flops are on no chain.


Sign-off status
===============

Release 1.3 (commit 249e7fe, run 077) gives SIGNOFF PASS for all four
configurations at the release bars from one ``make signoff`` on a clean
clone: the base, stepping B, the grade and the metal revision. The design is
not signed off while the throughput miss listed in the README stands. The
metal revision has +23.1 ps of setup at SS at 800 ps, +4.7 ps of hold at FF,
184 mW on the workload, and a drop of 1.19% (VDD) and 1.58% (VSS) along the
straps, 2.03% and 1.78% fed at points (run 071). The figures that rest on the
macros' typical-only views are estimates. The DRC windows that each layout's
draws saw are recorded in ``runs/drc/`` and counted in the README.

Memory of the sign-off run
--------------------------

A whole sign-off of one of these blocks holds most of its memory in a few of
its checks, so the core count changes its peak less than the count of
sign-offs running at once. Release 1.3's run measured each at 3 cores
(``checks/peak_memory.py``, proportional set size summed over the
sign-off's processes every 2 s):

============= =========== ========== =============================
Configuration Peak memory Run time   Lowest free memory of the run
============= =========== ========== =============================
mlb_fast      21.3 GB     74 min     9.15 GB
mlb_fast_m1   19.0 GB     76 min     9.47 GB
mlb           17.5 GB     47 min     11.37 GB
mlb_b         18.2 GB     51 min     11.3 GB
============= =========== ========== =============================

The machine has 47.2 GB, and the run must keep 8 GB free. Two sign-offs fit
together only when their peaks add up to 39 GB or less, which holds for the
base beside stepping B (35.7 GB) and for no pair with the grade or the metal
revision in it. ``make signoff`` therefore runs the grade alone, then the
metal revision alone, then the base beside stepping B, each on 3 cores, and
fails when the machine's free memory falls below 8 GB
(``SIGNOFF_GROUPS``, ``MEMORY_FLOOR_GB``). Release 1.3's run itself ran two
at a time and kept 9.15 GB free at its lowest. The grouped schedule takes
about 3 hours 20 minutes of sign-off and has not been run as a whole. Two
sign-offs at the default core count were killed by memory in run 073.

The 1.25 GHz grade is signed off in the working build of commit f12bccc
(run 059, SIGNOFF PASS mlb_fast, 29 checks): +23.5 ps of setup at SS at
800 ps, +6.7 ps of hold at FF, 184 mW on the workload, and a drop of 1.58%
along the straps and 2.03% (VDD) and 1.78% (VSS) fed at points, at the 800 ps
workload's power with 3.4 mW a macro. These rest on the macros' typical-only
views and are estimates. Release 1.2 (commit f12bccc, run 060) signed off
all three configurations at the release bars from a clean clone with the same
figures, the grade's sign-off started by hand beside stepping B's.

Release 1.1 is commit b37f4af, rebuilt and signed off from a clean clone in
run 050. Both revisions are signed off there at the release bars (SIGNOFF
PASS). The base revision has +5.8 ps of setup at SS and +5.8 ps of hold, on
the same layout as run 025. Stepping B has +6.3 ps of setup at SS and
+5.8 ps of hold at FF, with 353 cells added by the ECO and none moved. The
drop is 1.06% (VDD) and 1.26% (VSS) fed along the straps in both revisions,
and 1.81% and 1.59% (base) or 1.58% (stepping B) fed at points (runs 024 and
047). Every figure that rests on the macros' typical-only views (their timing
and power, and so the drop) is an estimate. The hold margin advice above
holds for both revisions.

Release 1.0 (commit b616451) signed off the base revision alone. Its
stepping B differed from a new synthesis of its RTL in one register bit, in
a state that no access reaches, because the RTL left a read past the end of
an array open. In release 1.1 every such read has a value, the ECO builds the
same value, and the two netlists are equal register by register. No port of
stepping B behaves differently in a reachable state.
