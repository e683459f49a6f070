Release 1.0 from a clean clone
==============================

Run 033 cloned commit b616451 into a new folder beside the project, with
no build folder, and ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release B_SIGNOFF_FLAGS=--record

It rebuilt the base revision from RTL to GDS, ran the project's checks on
it, applied the stepping B patch to a copy, resynthesized it, ran the ECO
stage on the new base and the same checks on its layout, and then the whole
sign-off of each revision. It took 56 minutes on eight cores for the layout
and the machine's cores for the sign-off.

Both final DEFs are byte for byte equal to the working builds from which
runs 029 to 031 and the views were taken (``cmp`` on ``6_final.def`` of
``build/flow`` and ``build/b/flow``).

Results
-------

.. code-block:: text

   SIGNOFF PASS mlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN mlb_b (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

=============================== ================== ==================
Figure                          mlb (--release)    mlb_b (--record)
=============================== ================== ==================
Setup slack at SS               +5.8 ps            +6.2 ps
Hold slack                      +5.8 ps            +5.8 ps
Drop along the straps, worst    1.26%              1.26%
Power on the workload           165.0 mW           164.4 mW
Lines, branches covered         99.6%, 98.4%       99.8%, 98.7%
Mutants caught, all / control   30 of 30, 19 of 20 30 of 30, 20 of 20
ECO cells (added plus moved)    n.a.               325
=============================== ================== ==================

At the release bars the clock gate bench does not count, so mutant 108 of
the base is not caught there (19 of 20 control mutants, against a bar of
70%). The stepping B run wrote its first row to ``runs/signoff.csv``, and
its record check was therefore not compared. Its equiv miss and the
project's own equivalence run (``make b-equiv``, no answer after 509 s)
were both reported as listed in ``signoff/pending``.

Not run: ``signoff run signoff/mlb_b.toml --release``, which cannot pass
while equiv is open. The drop and power figures rest on the SRAMs'
typical-only views and are estimates.
