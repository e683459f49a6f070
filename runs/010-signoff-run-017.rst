Whole sign-off of run 017
=========================

Run 017 is the block on the frozen RTL (commit aba6c8a) with the layout of
commit 5aaf369: the grid over the macros, the loop fences and the fixed
outline. The flow was rebuilt from synthesis at eight threads, and a clean
clone through CI gave a byte-identical DEF and netlist. The sign-off command
ran whole on it with ``--record``, in both modes at the slow, typical and fast
corners, in 24 minutes.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 2 of 49163 compare points rest on 20000 random cycles (regs.core.drop_return_pulse[1], regs.core.drop_return_pulse[2])
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 60 of the die's 300 windows; --seed draws others
   FAIL  ir           2 of 4 items passed
           fail pending/drop/VDD: nothing fails under the pending row mlb:ir:drop/VDD: remove the row
   PASS  mutants      2 of 2 items passed
           note: survivor 108 (control): rtl/mlb.sv:408: queue.lane_busy[0] stuck at 1 in 'assign lane_clock_enable[l] = core_reset'
   PASS  clocks       16 of 16 items passed
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row mlb:record: remove the row
   SIGNOFF FAIL mlb (not signed off): 27 passed; failed: ir, record

Both failures were open rows that no longer had anything under them: the
static drop now passes on both rails, and the run wrote its figures to
``runs/signoff.csv``. The rows were removed, and the next whole run on the same
layout passed:

.. code-block:: text

   PASS  ir           2 of 2 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS mlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=========================== ========= =========
Figure                      run 010   run 017
=========================== ========= =========
Setup slack (ns)            +0.0045   +0.0068
Hold slack (ns)             +0.0098   +0.0057
Static drop, worst rail     3.28%     1.74%
Placed cells                101,510   88,344
Utilization after repair    70.8%     67.0%
Power on the workload (mW)  164.2     165.0
Clock skew (ps)                       22.4
Clock slew at typical (ps)            30.8
=========================== ========= =========

Notes that stand:

- Every figure that touches the SRAMs rests on their typical-only views and
  is an estimate, power and static drop included.
- The drop is fed along the full length of the M9 straps, the block's pins.
  A power and drop run (run 021, ``--only power,ir``) with sources at points
  every 21.6 um along the straps read 3.20% on VDD at
  lane[3].expander.value_store.macro, over the 3% limit, so the sign-off
  figure holds only where the chip's grid contacts the straps along their
  length or at a finer pitch. That run used a copy of ``signoff/mlb.toml``
  with a ``[power]`` table added, which is not committed: 63 sources a net on
  M9, at the seven strap centres (VDD at x = 8.76, 30.36 ... 138.36 um, VSS
  at x = 6.16, 27.76 ... 135.76 um, 21.6 um apart) and at y = 10.8 + 21.6 k um
  for k = 0 to 8. VSS passed there.
- ``make signoff`` from a clean clone of commit 639b91c (run 022) rebuilt a
  byte-identical layout, passed the project's own checks and gave the same
  SIGNOFF PASS in 25 minutes.
- The one surviving mutant keeps lane 0's clock running, which costs power
  and shows at no port.
- Two compare points of the RTL check rest on random cycles, not a proof.

Later notes:

- In ``runs/runs.csv`` run 017 carries commit 5aaf369, the commit whose tree
  made it. Run 022 rebuilt it byte for byte from commit 639b91c.
- The configuration of run 021 can now be rebuilt: ``signoff/point_feeds.py``
  writes the same 63 points a rail from the DEF of the layout before the
  supply mesh stage (``build/flow/5_4_fill.def``). The mesh that followed is
  in ``runs/011-supply-mesh.rst``.
