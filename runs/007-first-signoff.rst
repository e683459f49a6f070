First whole sign-off run
========================

The sign-off command ran whole on the routed layout of run 010 (layout of
commit 2197430, a copy of its netlists, DEF and GDS), in both modes at the
slow, typical and fast corners. It passed 26 checks and failed three:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 1 of 49163 compare points rest on 20000 random cycles (regs.core.drop_return_pulse[1])
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 86 crossings with no [[crossing]] entry
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.2829 % (at most 3), 23 mV at lane[2].reassembler.shadow.macro (83.236, 114.144)
           fail drop/VSS: 3.276 % (at most 3), 22.9 mV at lane[2].reassembler.shadow.macro (83.236, 113.76)
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL mlb (not signed off): 26 passed; failed: crossings, ir, record

Figures: setup slack +4.5 ps, hold slack +9.8 ps, 101,510 placed cells, core
138.1 x 193.3 um, utilization 70.8% after the tree and repair, 164.2 mW on the
sustained workload (130.9 mW of it in the macros: the lock's 3 mW a macro is
added to what their Liberty views give), coverage 99.6% of lines and 98.3% of
branches, mutants 100% and 95% caught. Every figure that touches the SRAMs
rests on their typical-only views and is an estimate.

Diagnosis and fixes:

- crossings: the register port's crossings were not listed. They are now
  listed by scheme (two reset synchronizers, the request, acknowledge and busy
  synchronizers, and the held address, data and read data qualified by them).
- ir: the worst drop sits at the macros in the middle of the die, furthest from
  the M9 straps that feed the block. The grid over the macros is to be made
  denser (open, see signoff/pending).
- record: the first run had no row to compare with. The next whole run is made
  with --record.
- The 101,510 placed cells come from hold buffers on the scan-in pins; the
  chains are reordered after the clock tree to cut them (open).
