Release 1.3
===========

Release 1.3 adds the grade's metal revision. It is commit 249e7fe, and run 077
is its release run: ``make signoff SIGNOFF_FLAGS=--release
B_SIGNOFF_FLAGS=--release FAST_SIGNOFF_FLAGS=--release
M1_SIGNOFF_FLAGS=--release`` once, from a clean clone, with nothing else
running beside its sign-offs. It took 2 hours 22 minutes. It rebuilt all four
configurations to GDS, the ECOs included, passed the project's own checks on
each and ended:

.. code-block:: text

   SIGNOFF PASS mlb_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mlb_fast_m1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlb_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS build/signoff/memory/mlb_fast.json: peak Pss 21.33 GB, peak Rss 21.48 GB, machine lowest available 9.15 GB of 47.2 GB, 4427 s, 1966 samples
   PASS build/signoff/memory/mlb_fast_m1.json: peak Pss 19.0 GB, peak Rss 19.09 GB, machine lowest available 9.47 GB of 47.2 GB, 4556 s, 2033 samples
   PASS build/signoff/memory/mlb.json: peak Pss 17.53 GB, peak Rss 17.68 GB, machine lowest available 11.37 GB of 47.2 GB, 2820 s, 1241 samples
   PASS build/signoff/memory/mlb_b.json: peak Pss 18.17 GB, peak Rss 18.27 GB, machine lowest available 11.3 GB of 47.2 GB, 3070 s, 1342 samples

Commit 249e7fe ran the sign-offs two at a time on 3 cores each, the grade
beside the metal revision, then the base and stepping B as slots came free. Its lowest
free memory, 9.15 GB, kept the 8 GB floor, but the grade's and the metal
revision's peaks add up to 40.3 GB, which would leave less than the floor if
they met. The next commit therefore runs the grade alone, the metal revision
alone, and the base beside stepping B (35.7 GB together), at the same core
count. That schedule has not been run as a whole.

Figures
-------

.. code-block:: text

   config       setup (SS)   hold     power     drop VDD / VSS   lines / branches   mutants / control
   mlb          +5.8 ps      +5.8 ps  165.0 mW  1.06% / 1.26%    99.6% / 98.4%      30 of 30 / 19 of 20
   mlb_b        +6.3 ps      +5.8 ps  164.4 mW  1.06% / 1.26%    99.8% / 98.7%      30 of 30 / 19 of 20
   mlb_fast     +23.5 ps     +6.7 ps  184.1 mW  1.19% / 1.58%    99.8% / 98.7%      30 of 30 / 19 of 20
   mlb_fast_m1  +23.1 ps     +4.7 ps  184.2 mW  1.19% / 1.58%    99.8% / 98.7%      30 of 30 / 19 of 20

The grade and the metal revision are timed at 800 ps, the others at 900 ps.
The power and drop rest on the SRAMs' typical-only views and are estimates.
The metal revision's frozen check counts 135 nets rerouted (the stage's 126
and nine that the router moved, ``runs/020-metal-revision.rst``) and 8 cells
added, the eight flops under their new names.

Layouts
-------

SHA-256 of each configuration's final files in the release clone. The working
build, rebuilt from the same commit's inputs, has the same DEFs and netlists
byte for byte. Its GDS files differ only in the write dates that the stream
holds, so the digest of ``checks/gds_digest.py``, which zeroes those dates,
is given as well and is equal for every layout. The next release can compare
its files with this table.

.. code-block:: text

   mlb          final DEF      1a49c39821f87c1bd66d6235dd0c65e9b763eee0594e244879c5d6a6f0133011  equal
   mlb          final netlist  6c3c8e632cbe25977d51738957d889dbf78aa8562973005203f2a09dcf819940  equal
   mlb          GDS (file)     b97e06ae35634fc7f58f1f1ca2b5a4a0ac8b36fe5e2ccccef9f37a6ffc14a524  differs: write dates (5ab3b4def3c4)
   mlb          GDS (digest)   45ca3d60f917944568c524cee54c3babca99a556f4a907e6ec8e44aa009cdb31  equal
   mlb_b        final DEF      0908f71e5557abda6a96b3e8d53b32253eb25ca89b3d67e92505d139580bbcda  equal
   mlb_b        final netlist  967f1d9052d8975968d6b2d14da51e0d558b016748afa2781497b46fec0b6c27  equal
   mlb_b        GDS (file)     f055ad637e0008d18622a0ae0c39d7377b1aa0f53049b46bbcdeb3faffc4dafd  differs: write dates (54181d8f16f3)
   mlb_b        GDS (digest)   16d4f20d14ceba3bf026508227d4de181fe09bc8d98bc8b59aeb0d701c25986e  equal
   mlb_fast     final DEF      1b0d1bd0cfc66866339d158022e2039b1dc3e2a900e44791046754ede677193f  equal
   mlb_fast     final netlist  d7a2ad180ea8ffbbf1c47bad0aa99f58b33ee26735b456480232bbeddc72eb69  equal
   mlb_fast     GDS (file)     2888ffea3f4ef3bd98c688cffa8dbe43a961cc7d5b0f77c76a89522333363f2c  differs: write dates (10530e5a3fa0)
   mlb_fast     GDS (digest)   fd5c241dee66c5b737af6b03061ac780e61d688fb91534893bcf66ec83f512e8  equal
   mlb_fast_m1  final DEF      6c55f014c18f747c09d909a4acde9292a834571ab8f001f069d67f818c120200  equal
   mlb_fast_m1  final netlist  48251074b646f3b4d2ab7b95aab6b4ae05b999c90645f5e98d71e20db492e353  equal
   mlb_fast_m1  GDS (file)     a6daab7d11a6a37559fe9ed9aeeb2abf8b093254f0585e52c753ec86b50e8f08  differs: write dates (d5143e874b93)
   mlb_fast_m1  GDS (digest)   f44d3d8ce27bb5f878cf73fbc79df84d0b9967503f623f306a76543de8d21d04  equal

Earlier attempts
----------------

Run 073 (commit 3622a59) rebuilt the same layouts, but its whole sign-offs,
two at a time at the default core count, were killed by memory twice (about
23 GB each). The base and the grade then passed when started again by hand
with fewer cores, the metal revision failed record because its wire length
had not been recorded, and stepping B's sign-off was stopped before it
finished. The wire length was recorded (d2fad3b), and ``make signoff``
gained the memory measurement and the floor (d0441d1). Run 075, a clean
clone of d0441d1, was stopped by hand as its sign-offs began, because run 076
had found the ECO term search's dependence on the interpreter's hash seed;
the fix (249e7fe) gives the same terms, and run 077 was started on it.
