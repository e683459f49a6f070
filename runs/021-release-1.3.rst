Release 1.3
===========

Run 073 rebuilt all four configurations from a clean clone of commit 3622a59
(``make signoff`` with every configuration's flags at ``--release``). Every
layout reached GDS, the ECOs included, the project's own checks passed, and
the final DEFs and netlists equal the working build's byte for byte.

The make run's whole sign-offs, two at a time at the default core count, were
killed by memory twice: once with CI running beside them, once alone (the
grade and the metal revision together, about 23 GB each). They were started
again by hand in the same clone with the same command and ``-j 3`` or
``-j 4``. A third sign-off started beside two others was stopped to keep
memory, and so was one run of the metal revision at 75 minutes. What ended:

.. code-block:: text

   SIGNOFF PASS mlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlb_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL mlb_fast_m1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   FAIL  record       21 of 22 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): wire_length_um

From the metal revision's report:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 248 s
           note: clock_tree: frozen.except allows 16 changes
   PASS  equiv        6 of 6 items passed, 320 s
   PASS  lvs          7 of 7 items passed, 343 s
   PASS  slack        36 of 36 items passed, 1364 s
   PASS  rtl          7 of 7 items passed, 1592 s
   PASS  drc          3 of 3 items passed, 2143 s
   PASS  mutants      2 of 2 items passed, 2488 s
   figures: setup_slack_ns=0.023083 hold_slack_ns=0.004726 power_mw=184.18 wire_length_um=6.9236e+05

The base and the grade give release 1.2's figures. Both catch 30 of 30 mutants
and 19 of 20 control mutants at the release bars, so the new returns case
catches mutant 16. The metal revision's one failure is a figure that the
working build's ``--record`` runs had left out. It was recorded after the run
(``signoff run signoff/mlb_fast_m1.toml --only routing --record``), and its
release sign-off has to run again on a commit that holds it. Stepping B's
release sign-off was stopped before it finished. Its layout equals release
1.2's, and its bench and mutants pass on the new bench in CI (run 074).

``make signoff`` now gives each sign-off 3 cores. That setting was not tried
as a whole make run.
