Metal revision of the grade
===========================

The metal revision ``mlb_fast_m1`` adds the eight credit-empty bits of
STATUS[15:8] and reads ID[7:0] as 0x03, made by the scripted ECO stage
``flow/eco_m1.tcl`` on the grade's routed database from its spare cells alone
(``make m1-gds``, run 065). The figures below come from the working build of
commit 5b3e094: the ECO stage and its final report (run 065), the project's
own checks (run 066) and the sign-off's checks run in parts (run 071).

Terms found by query
--------------------

``flow/eco_m1_nets.py`` simulates the grade's final netlist over 4,096 random
register states, biased so that each term is often 0 and often 1, and compares
every net with each term and its complement. Every term that the ECO taps is
carried by an existing net, so no term is built from spare gates.

.. code-block:: text

   core_reset             52 true  217 inverted
   busy_write              1 true    0 inverted
   address_status          1 true    0 inverted
   status_read             1 true    0 inverted
   id_read                 1 true    0 inverted
   credit_free_0           2 true    1 inverted
   ...
   credit_free_7           1 true    1 inverted

The clear strobe is a NAND2 of busy_write and address_status. Each bit's
no-free-credit level is the inverted net nearest its cluster. A match rests on
the random vectors, and the proofs below settle it.

Cells used by cluster
---------------------

58 of the 864 spare cells, 8 of the 72 flops. No cell was added, removed,
moved or resized (``cells changed below metal 0`` in the stage's summary, and
the frozen check's base layers).

.. list-table::
   :header-rows: 1

   * - Cluster
     - Cells
     - Use
   * - spare_35, 41, 42, 48, 56, 57
     - SDFHx1, 2 INVx1, AO21x1, NOR2x1
     - credit_empty[2], [0], [1], [3], [7], [5]
   * - spare_47, spare_50
     - SDFHx1, 2 INVx1, AO21x1, NOR2x1, BUFx2
     - credit_empty[6], [4]; a read wire repeater, the clear fan-out buffer
   * - spare_53
     - NAND2x1, AO21x1
     - clear strobe, STATUS[8] read
   * - spare_45, 52, 58, 59, 60, 66, 67
     - AO21x1 (spare_60 also BUFx2)
     - STATUS[11], [9], [15], [10], [13], [12], [14] reads
   * - spare_51
     - AO21x1
     - ID[0] read
   * - spare_49, 54, 55, 61, 62
     - BUFx2
     - read wire repeaters

The eight flops take the resynthesis's names
``crossbar.credit_empty[p]$_SDFF_PP0_`` and join chains 0, 1, 10 and 11 after
crossbar flops on the same clock leaf, 20 to 40 um away. The chains hold 1,021
to 1,025 core_clk flops (the grade's 1,021 or 1,022).

Masks
-----

``make m1-mask-diff`` compares the revision's GDS with the grade's, layer by
layer, and holds M8, V8 and M9 unchanged. 99 of the 300 windows of 10 um hold
a change.

.. code-block:: text

   layer            before      after  changed
   M2              1268891    1269268     3399
   V1              2678521    2678578      667
   V2               427977     428190     1131
   M3               885126     885902     2695
   V3               168310     168598      708
   M4               362057     362956     1844
   V4               100839     101124      473
   M5               197830     198896     1941
   V5                36735      36986      331
   M6                79151      79764      817
   V6                42579      42730      213
   M7                27687      27918      321
   PASS mask_diff: M8, V8, M9 held unchanged

Every base layer, M1, V7, M8, V8 and M9 show no changed shape.

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade (run 059)
     - Metal revision (runs 065, 071)
   * - Flow report, setup at SS
     - +16.0 ps
     - +15.6 ps
   * - Flow report, hold at FF
     - +5.8 ps
     - +5.2 ps
   * - Sign-off setup at SS, 800 ps
     - +23.5 ps
     - +23.1 ps (word_in0_delta[2] into ingress.head_window[3])
   * - Sign-off hold
     - +6.7 ps
     - +4.7 ps at FF (credit_limit[22] into outstanding[35]/SI)
   * - Port register skew at SS
     - within 40 ps
     - 9.2 ps
   * - Power on the workload at TT
     - 184.1 mW
     - 184.2 mW
   * - Drop along the straps
     - 1.58% worst rail
     - 1.19% VDD, 1.58% VSS
   * - Select loop, store (loop report at 800 ps)
     - +102.4 ps, +81.7 ps
     - +102.4 ps, +81.7 ps

The hold figure fell on a scan step that the ECO did not touch. The ECO added
a sink to outstanding[35]'s clock leaf and routed the leaf again, so the
capture clock arrives a little later there. The first attempt at the splices
took the nearest crossbar flop and put a 35 um scan link on outstanding[44]'s
output, which lies on the select loop's critical path, and the flow's setup
fell to +3.7 ps. The splices now pass over flops with under 50 ps of slack at
their output and keep the chains even, which gave the figures above.

Checks
------

- ``make m1-equiv``: the resynthesis against the RTL, then the ECO netlist
  against the resynthesis with the registers paired by name, on a copy
  without the 64 unused spare flops: both EQUIVALENT (exit 0).
- Sign-off checks in parts (run 071): lock, design, size, equiv, rtl,
  structure, crossings, frozen (base layers, clock tree, ports, pins, pin order,
  outline, M8, V8, M9, with the eight flops excepted under both names),
  placement, macros, grid, routing, lvs, corners, parasitics, slack, clocks,
  electrical, bench (19 items), coverage (99.8% lines, 98.7% branches, the
  misses all in base logic), mutants (30 of 30 and 20 of 20, 96.7% and 95.0%
  by the bench alone), gatesim, power and ir all pass. The first equiv and rtl
  run failed on crossbar.credit_empty[7] because the ECO was being rebuilt
  while it read the netlist; run alone on the finished netlist, equiv passed,
  and rtl passed in run 071.
- ``make m1-routed-checks m1-spares-check m1-scan-shift m1-xprop``: pass
  (16 chains shifted with the eight new flops, 58 used cells connected and
  806 unused held to their ties).
- ``make m1-lockstep m1-lockstep-selftest``: 4 seeds of 100,000 cycles pass,
  and the four late copies fail.

Term search and the hash seed
-----------------------------

A rebuild of the working build's ECO in run 076 found 53 core_reset nets
instead of 52 (``_059057_`` beside the others) and routed 127 nets again,
while the clean clone of the same commit gave the 52 and 126 above. The
search drew the random states of the registers outside the terms in the
order of a Python set, which follows the interpreter's hash seed, so a net
that matches core_reset on most states could pass on one draw and fail on
another. The draw now runs in sorted order (commit 249e7fe). Run 076 ran the
old script under hash seeds 1, 2 and 3 and the sorted one under seeds 1 and
2 on the grade's final netlist: the old one gave three different term files,
and the sorted one gave the clean clone's file (SHA-256 prefix
9e4f18e92acd) each time. The layout built from it equals the one signed off
in run 073 (final DEF SHA-256 prefix 6c55f014c18f). A term net that matches
on the draw but not in every state would still be caught by ``make
m1-equiv`` and the sign-off's equiv check.

Nets the router moved
---------------------

The frozen check counts 135 nets whose wiring differs from the grade's, and
the stage lists 126 that it routed again (58 new nets and 68 whose pins
changed). ``make m1-rerouted`` (``checks/rerouted_nets.py`` on the two final
DEFs and the stage's net list, run 076) names the nine others. Every one
keeps its connections, and its wiring box overlaps nets that the stage
routed again, so the detailed router moved part of each to make room for
the new wires. No net outside the list changed its pins.

.. code-block:: text

   net          statements before / after / kept   listed nets overlapping
   _002106_     17 / 25 / 16                        6 (eco_m1_credit_empty_2, eco_m1_status_clear_n_hub, ...)
   _015460_     67 / 70 / 64                        13 (_049511_ status_read, _049518_ id_read, ...)
   _026337_     28 / 28 / 22                        17
   _027656_     67 / 67 / 62                        19 (clknet_leaf_372_core_clk, ...)
   _041929_     239 / 240 / 228                     16
   _058627_     26 / 26 / 21                        2 (_049511_, _049518_)
   _069308_     9 / 18 / 8                          13 (clknet_leaf_356_core_clk, ...)
   net11071     68 / 77 / 67                        13 (eco_m1_credit_empty_2, ...)
   net14807     7 / 15 / 6                          9 (eco_m1_credit_empty_2_repeat1, ...)

Not run in the working build: a whole sign-off in one run, which the release
run gives, and drc beyond the draws counted in the README.
