Release 1.2
===========

Release 1.2 adds the 1.25 GHz grade to the base revision and stepping B.
Its commit is f12bccc. On a clean clone of it we ran, as run 060:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release B_SIGNOFF_FLAGS=--release FAST_SIGNOFF_FLAGS=--release

The make run rebuilt all three configurations to GDS from the checkout (the
base, stepping B's ECO on the routed base, the grade from its own RTL copy),
passed every project check that the target names (routed checks, targets,
scan shift, four-state and equivalence on each, the grade's spare check and
lockstep bench), and signed off the base and stepping B at the release
bars:

.. code-block:: text

   SIGNOFF PASS mlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlb_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

The grade's release sign-off was started by hand in the same clone,
``signoff run signoff/mlb_fast.toml --release --out
build/signoff/mlb_fast_release``, beside stepping B's, and the make run was
stopped once stepping B's had ended, before it began its own run of the
grade. The command and the clone are the same, so only the order differs.

It ended:

.. code-block:: text

   SIGNOFF PASS mlb_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

The grade's figures equal those of its working-build sign-off (run 059):

Byte for byte
-------------

The final DEF and netlist of each configuration in the clone equal those
of the working build from which the grade's views (run 064), its loop report
and its point-fed drop were taken. The base and stepping B figures equal
release 1.1's (setup +5.8 and +6.3 ps, hold +5.8 ps, 165.0 and 164.4 mW,
mutants 100% and 95% each).

============== ================== ================== ==================
Figure         ``mlb``            ``mlb_b``          ``mlb_fast``
============== ================== ================== ==================
Core period    900 ps             900 ps             800 ps
Setup at SS    +5.8 ps            +6.3 ps            +23.5 ps
Hold at FF     +5.8 ps            +5.8 ps            +6.7 ps
Placed cells   88,344             88,697             89,545
Power          165.0 mW           164.4 mW           184.1 mW
Mutants        100%, 95%          100%, 95%          96.7%, 95%
============== ================== ================== ==================

Power and every figure that touches the SRAMs rest on their typical-only
views and are estimates.
