Release 1.1 from a clean clone
==============================

Run 050 cloned commit b37f4af into a new folder beside the project, with no
build folder, and ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release B_SIGNOFF_FLAGS=--release

It rebuilt the base revision from RTL to GDS, ran the project's checks on
it, applied the stepping B patches to a copy, resynthesized it, ran the ECO
stage on the new base and the same checks on its layout, `make b-equiv`
among them, and then the whole sign-off of each revision at the release
bars. It took 55 minutes, while CI ran from another clean clone of the same
commit beside it (run 051).

The final DEFs and netlists of both revisions are byte for byte equal to the
working build from which runs 045 to 048 were taken, and the GDS files hold
the same layout (they differ only in the date in their headers).

Results
-------

.. code-block:: text

   synth: exit 0 after 19 s, log .../build/b/checks/equiv_synth/run.log
   eco: exit 0 after 11 s, log .../build/b/checks/equiv_eco/run.log
   SIGNOFF PASS mlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlb_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

=============================== ================== ==================
Figure                          mlb                mlb_b
=============================== ================== ==================
Setup slack at SS               +5.8 ps            +6.3 ps
Hold slack                      +5.8 ps            +5.8 ps
Drop along the straps, worst    1.26%              1.26%
Power on the workload           165.0 mW           164.4 mW
Lines, branches covered         99.6%, 98.4%       99.8%, 98.7%
Mutants caught, all / control   30 of 30, 19 of 20 30 of 30, 19 of 20
ECO cells (added plus moved)    n.a.               353
Placed cells                    88,344             88,697
=============================== ================== ==================

At the release bars the clock gate bench does not count, so in each
revision the control mutant that holds lane 0's clock enable on (108 in the
base, 107 in stepping B) is not caught there, against a bar of 70%. The
stepping B record check compared its figures with run 045's row and passed.
The drop and power figures rest on the SRAMs' typical-only views and are
estimates.
