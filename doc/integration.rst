================================
Canvasback-MLB integration notes
================================

Canvasback-MLB is hardened flat as one block, top module ``mlb``, and the chip
places four copies, one for each evaluation quadrant. Each copy has five lanes
and 16 SRAM macros inside. The floorplan of run 010 gives a die of 142.452 x
197.640 um with a core of 138.132 x 193.320 um, 2.16 um in from each edge.
Port behaviour is in *Canvasback-MLB ports and registers*, and the rules
behind it are in the specification.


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
     - 2
     - M9
     - Seven straps for each net, 1.6 um wide across the full core height
       and 21.6 um apart.

Every signal port is buffered inside the block. Signals use M1 to M7 and the
block's own supply mesh takes M8 and M9, so the chip should route no signal
over the block.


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
* Port delays count from the mean clock arrival at the block's registers. In
  run 010 core_clk reaches its registers 217 ps or more after the pin at SS
  and the last macro clock pin at 295 ps, while reg_clk arrives after 69 to 82
  ps. The SDC takes the mean through a helper of the sign-off installation,
  which the chip team needs as well, or replaces with these figures.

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
mode every port has 4 ns at 10 ns, and scan_in[15] and scan_out[15] are timed
on reg_clk. The other fifteen chains run on core_clk. Inputs are assumed to be
driven by a BUFx4 and outputs to load 4 fF, or 6 fF on the gate-side outputs.


Resets
======

core_rst_n is the quadrant's link reset, and the block expects its neighbours
to be reset with it.

* Gate array. Its side of all eight gate-side ports is reset with the block.
  It then holds no inbound credit, treats no outbound event as outstanding,
  and returns outbound credits only for groups received after the reset. It
  sends nothing on gate_in until credits arrive, which happens only after the
  first grant.
* Sequencer. Its state for this bridge is reset too. It grants the delta that
  was open again once seq_grant_ready rises, and that grant sets the window
  base. After it, grants must be consecutive deltas. seq_sent falls no later
  than each grant handshake, and the next grant waits for the done handshake,
  seq_idle from every bridge, and a drained gate array (see *Canvasback-MLB
  ports and registers*, section Sequencer handshake).
* Engines. Word events that the block accepted before the reset and had not
  yet sent are lost. The first word on each slot afterwards sends every bit
  within its width.
* Register host. A core reset returns every register to its reset value and
  clears every map entry. The host must load NET_BASE, RETURN_BASE, CONTROL,
  the credit limits and the maps again. The block does not hold its word ports
  for this, so the chip must keep the engines' words (or the sequencer's
  first grant) back until the load is done. An access that the core side had
  acknowledged before the reset completes, and any other is performed after
  the sweep.

After reg_rst_n alone the register front end takes no request while the reset
is applied, and reg_ack falls. An access in flight is then either finished
without an acknowledge or not performed, so the host must issue it again. The
host may raise reg_req as soon as the reset ends, and the front end takes the
request once the block's busy level reads low. No register value changes.


Power
=====

The chip's grid lands on the block's M9 straps, which are its only supply
pins. Inside, M9 at 21.6 um and M8 at 10.8 um form a mesh for each net, with
straps on M7, M6 and M5 and rails on M1 and M2. The macros' supply pins are
on M4, under M5 straps of their own every 2.16 um.

The requirement allows 3% static drop on each rail (19 mV at 0.63 V), measured
from the chip's supply to any cell, so the chip's grid and the block share it.
Sign-off checks the block against the full 3% from its M9 pins, with an
assumed 3 mW a macro added to what the macros' Liberty views give (131 mW of
the 165 mW on the sustained workload are in the macros, an estimate). Fed
along the full length of its seven M9 straps a net, the routed block of run
017 drops 1.74% at worst. Fed instead at points every 21.6 um along each
strap, VDD drops 3.20% (a power and drop check of run 017 with those sources),
so the chip's grid must contact the straps at a finer pitch than that, or
along their length. The split of the 3% between the two levels is not agreed
yet.


Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 16 18 36 30

   * - View
     - Target
     - File
     - State
   * - Routed DEF
     - ``make final``
     - build/flow/6_final.def
     - Built.
   * - Netlist
     - ``make final``
     - build/flow/6_final.v, fillers left out
     - Built.
   * - SPEF
     - ``make final``
     - build/flow/6_final.spef
     - Built, one extraction read at both corners.
   * - GDS
     - ``make gds``
     - build/flow/6_final.gds
     - Built. The two fake macros have no layout, so their cells are empty.
   * - SDC
     - none
     - constraints/mlb_func.sdc, constraints/mlb_shift.sdc
     - Source files. No target writes a view for the chip yet.
   * - LEF
     - none
     - none
     - Not built yet.
   * - Liberty
     - none
     - none
     - Not built yet.

``make flow`` builds everything through the GDS and the pictures. None of
these files are committed, and each is rebuilt from the checkout.


Not signed off
==============

The block is not signed off. Run 010 routed with no router violation and met
its own extracted timing (+2.9 ps setup at SS, +10.5 ps hold at FF), but
sign-off's slack and electrical checks have not yet passed on it. The
following are open:

* sign-off timing, DRC, LVS, power and static IR drop on the routed block,
* 101,510 placed cells, more than 25% above the planned 80,000, mostly hold
  buffers on the scan inputs,
* the LEF and Liberty views and a chip-level SDC,
* the split of the static drop between the block and the chip,
* the stepping B revision.

Every figure that rests on the macros' typical-only views (their timing and
power) is an estimate.
