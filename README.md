# Canvasback-MLB

Canvasback-MLB is the word/bit event bridge between the RTL operator engines
of one evaluation quadrant and the gate array of a simulation accelerator. It
turns each word event from the engines into bit events for the gate array, and
gathers the bit events that come back into word events for the engines. The
block is hardened flat in ASAP7 with its core clock at 900 ps at the slow
corner (SS, 0.63 V, 100 C), with five lanes, 16 SRAM macros and about 88,000
placed cells. Four configurations are built and signed off from this
checkout: the base revision (`mlb`), stepping B (`mlb_b`, a functional ECO on
the routed base), the 1.25 GHz grade (`mlb_fast`, stepping B's function
closed at 800 ps on the same outline and pins) and the grade's metal
revision (`mlb_fast_m1`, eight credit-empty status bits built from the
grade's spare cells with its base layers unchanged).

![Routed layout of the base revision](doc/images/mlb_routed.png)

The picture shows the routed base revision: the boundary maps and the
queue's overflow macro on the west side, the lane bands with their value
stores and shadows mirrored around the logic, and the crossbar column on the
east side under the gate-side pins. It was drawn from run 017, and the
layout that release 1.0 rebuilds gives the same pixels (the supply drawing is
hidden). Stepping B adds 353 cells to this layout and moves none. The
second picture shows them highlighted on the routed stepping B layout of
release 1.1 (runs 045 and 050) with its wires hidden (`make b-image`): the threshold and read data logic beside
the register core in the upper left, the skip rule beside the crossbar's
credit counters on the east side, and three cells at the overflow macro's
write address pins.

![Stepping B, cells added by the ECO](doc/images/mlb_b_eco.png)

The third picture shows the routed 1.25 GHz grade (run 058, `make
fast-image`): the base's macro placement and pins, with its own placement,
tree and routing, and 72 clusters of spare cells.

![Routed layout of the 1.25 GHz grade](doc/images/mlb_fast_routed.png)

The grade's placement with its 72 spare clusters highlighted (`make
fast-spares-image`), and the metal revision with the 58 spare cells it used
and the 126 nets it routed again highlighted (`make m1-image`, run 065): the
credit-empty bits in clusters beside the crossbar's credit counters on the
east side, the read terms beside the register core in the upper middle, and
the long wires between them, the clock leaves, scan links and the reset and
scan enable nets that gained pins.

![Placement of the 1.25 GHz grade, spare clusters highlighted](doc/images/mlb_fast_spares.png)

![Metal revision, used spare cells and rerouted nets](doc/images/mlb_fast_m1_eco.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, the
review table in `doc/design_review.rst` and the protocol models in
`doc/protocol_models.rst`. `runs/` holds the table of runs and a record of
each run that decided something. `tools/README.rst` names the tools that run
each step.

## Release 1.3

Release 1.3 adds the grade's metal revision. Its commit is 3622a59. On a
clean clone of it, `make signoff SIGNOFF_FLAGS=--release
B_SIGNOFF_FLAGS=--release FAST_SIGNOFF_FLAGS=--release
M1_SIGNOFF_FLAGS=--release` (run 073) rebuilt all four configurations to
GDS, the ECOs included, and passed the project's own checks on each. The
final DEFs and netlists of all four equal this session's working build byte
for byte, and the flow inputs of the first three have not changed since
release 1.2's commit f12bccc (release 1.2's own files did not survive to be
compared directly). The whole sign-offs then ran two at a time, and two
whole sign-offs of these blocks side by side need more than the machine's
47 GB: the make run's sign-offs were killed by memory twice. They were
started again by hand in the same clone with the same command and fewer
cores each (`-j 3` or `-j 4`), and ended:

```
SIGNOFF PASS mlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS mlb_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
SIGNOFF FAIL mlb_fast_m1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
```

The base revision and the grade are signed off at the release bars with the
figures of release 1.2 (mutants 30 of 30 in both, mutant 16 now caught). The
metal revision passed every check at the release bars but record, which
failed because the working build's recorded figures (run 071) lacked the
wire length (`wire_length_um`). That figure was recorded afterwards in the
working build, so release 1.3 is not signed off for the metal revision until
its sign-off runs again on a commit that holds it. Stepping B's release
sign-off did not finish in this session: it was killed twice to keep memory
for the others. Its layout equals release 1.2's, and its bench and mutants
pass on the new bench in CI (run 074). Release 1.3 is therefore open for
stepping B and the metal revision (`runs/runs.csv`, run 073).

### Release 1.2

Release 1.2 adds the 1.25 GHz grade. Its commit is f12bccc. On a clean
clone of it, `make signoff SIGNOFF_FLAGS=--release B_SIGNOFF_FLAGS=--release
FAST_SIGNOFF_FLAGS=--release` (run 060) rebuilt all three configurations
to GDS, passed the project's own checks on each and ended:

```
SIGNOFF PASS mlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS mlb_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
SIGNOFF PASS mlb_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

All three are signed off at the release bars. To end within the session,
the grade's release sign-off was started by hand in the same clone beside
stepping B's (`signoff run signoff/mlb_fast.toml --release`), and the make
run was stopped after stepping B's, before its own run of the grade. The final DEFs and netlists of all three equal the working build's
byte for byte, and the base and stepping B figures equal release 1.1's
(`runs/018-release-1.2.rst`).

### Release 1.1

Release 1.1 is commit b37f4af. `make signoff SIGNOFF_FLAGS=--release
B_SIGNOFF_FLAGS=--release` on a clean clone of it (run 050) rebuilt both
revisions from the checkout, the stepping B ECO included, passed the
project's own checks on both, `make b-equiv` among them, and ended:

```
SIGNOFF PASS mlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS mlb_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

Both revisions are signed off at the release bars. Stepping B gives every
read past the end of a lane array a value in its RTL patch, and its ECO
builds the same values into the routed base, so the ECO netlist now equals
the resynthesized netlist register by register
(`runs/014-stepping-b-defined-reads.rst`). Both final DEFs and netlists
are byte for byte equal to the working build from which the stepping B
views were taken (`runs/015-release-1.1.rst`). Commits after b37f4af change
documents, run records and the DRC window count, not the layouts or any
input of the sign-off.


Release 1.0 (commit b616451, run 033) signed off the base revision alone and
left stepping B open on equiv.

## Status

The RTL is frozen at commit aba6c8a, and stepping B is the patch in `eco/`
applied to a copy of it. The outline was fixed from the frozen RTL at the
62% starting utilization: a die of 142.668 x 197.91 um and a core of
138.348 x 193.59 um (1.40 tall to 1 wide). The base and stepping B columns
come from run 050 (the clean-clone build and sign-off of release 1.1,
commit b37f4af), and the grade's from run 059 (its whole sign-off in the
working build of commit f12bccc, equal in every figure to its release run
060), and the metal revision's from runs 065 to 072 (the ECO, own checks and
sign-off checks run in parts in the working build of commit 5b3e094), whose
timing, power and drop figures release run 073 at commit 3622a59 gave again,
unless a row says otherwise. The grade's
patch is `fast/rtl.patch`, applied after stepping B's on a copy.

| Target | Requirement | Base revision (`mlb`) | Stepping B (`mlb_b`) | 1.25 GHz grade (`mlb_fast`) | Metal revision (`mlb_fast_m1`) |
|---|---|---|---|---|---|
| Core clock, setup | 900 ps at SS (800 ps for the grade), 5% OCV, 25 ps uncertainty | +5.8 ps | +6.3 ps | +23.5 ps at 800 ps (360 ps and 520 ps budgets) | +23.1 ps at 800 ps |
| Hold | at SS and FF, 8 ps uncertainty | +5.8 ps | +5.8 ps | +6.7 ps | +4.7 ps (FF, a scan step on a rerouted clock leaf) |
| Port budgets | 405 ps word and sequencer ports, 585 ps gate ports, 4 ns register port | met (sdc, slack) | met (sdc, slack) | met at 360, 520 ps and 4 ns (sdc, slack) | met at 360, 520 ps and 4 ns (sdc, slack) |
| Placed cells | about 80,000 | 88,344 (75,758 synthesized) | 88,697 (75,390 synthesized) | 89,545 with 864 spare (76,252 synthesized) | 89,545, the grade's cells (76,363 in the resynthesis) |
| ECO cells | at most 400 added or moved | | 353 added, 0 moved, 1 resized in place, 712 nets rerouted |  | metal only: 58 spare cells used, 0 added, moved or resized; 126 nets routed again by the stage, 135 rerouted by the frozen check's count |
| Frozen | clock tree, macros, placement, pins, outline | | unchanged (frozen check) | ports, pins, pin order and outline as the base (frozen check) | base layers, clock tree, ports, pins, pin order, outline, M8, V8 and M9 as the grade (frozen check, the eight flops excepted by name) |
| SRAM macros | 3 x LANES + 1 | 16 at LANES = 5 | 16 | 16, placed as the base's | 16, as the grade |
| Starting utilization | 62% | 62.0% | as the base | as the base (same outline) | as the grade |
| Outline | 1.4 tall to 1 wide | core 138.348 x 193.59 um | as the base | as the base | as the grade |
| SLVT share | at most 32% of cells | 8.8% | 8.8% | 12.8% | 12.8% |
| Scan | 16 chains, full scan | 15 x 1,018 core_clk flops, 91 reg_clk flops; shift simulation passes | 1,018 to 1,021 core_clk flops a chain, 91 reg_clk flops; shift simulation passes | 1,021 or 1,022 core_clk flops a chain, 91 reg_clk flops, 72 spare flops on no chain; shift simulation passes | 1,021 to 1,025 core_clk flops a chain with the 8 new flops, 91 reg_clk flops, 64 spare flops on no chain; shift simulation passes |
| Routing | signals M1 to M7, M8 and M9 power | M2 to M7, zero router markers, DRC and LVS pass | M2 to M7, zero router markers, DRC and LVS pass | M2 to M7, zero router markers, DRC and LVS pass | M2 to M7, zero router markers, DRC and LVS pass; masks change on M2 to M7 and V1 to V6 |
| DRC coverage | | 184 of 300 windows (61.3%) over the default draw and seeds 1 to 4 (runs 049 and 035) | 275 of 300 windows (91.7%) over seeds 1 to 27 (run 062) | 210 of 300 windows (70.0%) over the default draw of run 059 and seeds 1 to 6 (run 063) | 247 of 300 windows (82.3%) over the default draw and seeds 1 to 12 (run 072); 83 of the 99 windows that hold a change |
| Latency | at most 8 cycles | 7 cycles | 7 cycles | 7 cycles | 7 cycles |
| Throughput | 4 bit events a lane a cycle, 2 words a cycle | 4.000 and 2.000 | 4.000 and 2.000 (at T = 8) | 4.000 and 2.000 | 4.000 and 2.000 |
| Skip rule | other lanes flow while one port is starved | | 4.000 bit events a lane a cycle at T = 4, 0.000 at T = 0 | as stepping B: 4.000 at T = 4, 0.000 at T = 0 | as the grade |
| Static IR drop | at most 3% a rail | 1.06% VDD, 1.26% VSS along the M9 straps; 1.81% and 1.59% fed at points every 21.6 um (run 024) | 1.06% and 1.26% along the straps; 1.81% and 1.58% fed at points (run 047) | 1.58% worst rail along the straps; 2.03% VDD and 1.78% VSS fed at points (at 800 ps) | 1.19% VDD, 1.58% VSS along the straps; 2.03% VDD and 1.78% VSS fed at points |
| Power | | 165 mW on the sustained workload, 131 mW of it in the macros | 164 mW, 131 mW in the macros | 184 mW, 147 mW in the macros (at 800 ps) | 184 mW, 147 mW in the macros (at 800 ps) |
| Coverage and mutants | 90% of lines and branches | 99.6% and 98.4%; mutants 100% and 95% at the release bars | 99.8% and 98.7%; mutants 100% and 95% at the release bars | 99.8% and 98.7%; mutants 29 of 30 (93.3% by the bench alone) and 20 of 20 in run 059; 30 of 30 and 19 of 20 (95%) at the release bars with the new returns case (run 073) | 99.8% and 98.7%; mutants 30 of 30 and 19 of 20 (95%) at the release bars (run 073) |
| Spare cells | about 1% of cells, every row point within 15 um (grade) | | | 72 clusters, 864 cells (0.96%), every row point within 14.91 um | 806 unused, each held to its tie and open output; 58 used, listed by new name |
| Equivalence | netlists equal to the RTL | equiv and rtl pass; `make equiv` proves both netlists | equiv and rtl pass; `make b-equiv` proves the synthesis against the RTL and the ECO netlist against the synthesis | equiv and rtl pass; `make fast-equiv` proves both netlists; the lockstep bench matches stepping B's RTL at every port | equiv and rtl pass; `make m1-equiv` proves the resynthesis against the RTL and the ECO netlist against the resynthesis, registers paired by name; the lockstep bench matches the grade's RTL at every port but ID and STATUS reads, where it checks the difference |

Every figure that touches the SRAMs (their timing, power and so the drop)
rests on their typical-only views and is an estimate. Compare points of the
rtl check that rest on random cycles: `regs.core.drop_return_pulse[1]` and
`[2]` in the base, `[1]` in stepping B.

LANES was set to 5 after the first synthesis: eight lanes gave 114,723
synthesized and 121,448 placed cells, six lanes 88,628 synthesized, and five
lanes 75,645, which came nearest the planned 80,000 placed cells. The macro
count follows as 3 x 5 + 1 = 16, not the 25 of an eight-lane block.

## What is closed and what is open

Closed:
- Specification, interface, integration notes and review table, with the
  cases of the second review, a third review, the protocol models, the
  stepping B review (rows 35 to 43) and the review of its defined reads
  (rows 44 to 47) folded in.
- Protocol models of the messages and of the queue pipeline (`make model`).
  The queue model's free choice of each lane's pop covers the stepping B
  skip rule, and `make model` gives the same results on it.
- RTL of every unit, reference model and self-checking testbench, and the
  stepping B patch of all three (`eco/rtl.patch`, `eco/bench.patch`). The
  stepping B RTL leaves no value open: the seven reads past the end of a
  lane array that the frozen RTL has are padded with zero there, and the
  specification lists each with whether an access reaches it.
- The flow from RTL to GDS with scan chains, clock trees, routing, a hold ECO
  stage, fill, the supply mesh and the GDS merge, and the stepping B ECO
  stage on the routed base (`make b-gds`), with the project's own target,
  scan shift, four-state and equivalence checks on both.
- Whole sign-off of both revisions at the release bars (run 050), the
  supply mesh with its point-fed drop, the routed loop figures
  (`runs/loops.rst`) and the clock gate bench, which catches the mutant
  that holds lane 0's clock enable on (108 in the base, 107 in stepping B)
  in the sign-off's mutant check (not counted at the release bars).
- Stepping B's ECO within the frozen layout (353 cells added, none moved) and
  its equivalence with the resynthesized netlist, by the sign-off's equiv
  check and by `make b-equiv` in two steps.
- The 1.25 GHz grade (`mlb_fast`): its starting figure at 800 ps by
  endpoint class (`runs/016-fast-where-the-time-goes.rst`), its RTL patch
  (the done handshake selects last at the window class flops, the window
  terms in flops, a tree compare), the lockstep bench against stepping B's
  RTL with its self-test, the same constraints with the period and budgets
  set for each configuration, its flow on the base's outline, macros and
  pins (`make fast-gds`), 72 spare clusters with their list
  (`doc/mlb_fast_spares.csv`) and check, and its whole sign-off (run 059,
  `runs/017-fast-layout-and-signoff.rst`).
- The metal revision (`mlb_fast_m1`): its specification, interface and
  review rows 53 to 56, its RTL, model and bench patches (`m1/`), the
  lockstep bench against the grade's RTL with its self-test, the metal-only
  ECO on the grade's routed database from 58 spare cells (`make m1-gds`,
  `flow/eco_m1.tcl`, terms found by `flow/eco_m1_nets.py`), the spare list
  with the used cells (`doc/mlb_fast_m1_spares.csv`), the mask comparison
  with the grade (`make m1-mask-diff`), the paired proof (`make m1-equiv`),
  scan shift through all 16 chains, the four-state run, the point-fed drop,
  the loop report, hand-off views and the sign-off's checks in the working
  build (`runs/020-metal-revision.rst`).
- The simulators' disagreement of release 1.2: the benches drew random
  numbers in an order that the language leaves to the simulator; with that
  fixed, both simulators give the same traces
  (`runs/019-simulators-agree.rst`). The RTL was not involved.
- Mutant 16 of the grade's draw (lane 3's shadow read clock inverted) is
  killed by a new returns case in every configuration's bench, and the base
  bench reads map addresses with bits [1:0] not zero correctly (review row
  45).
- Hand-off views of every configuration (`make views`, `make views-check`):
  GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF a corner and
  SDC by mode. The view check passes on each (the base on the layout of
  commit 66d0260, stepping B on the released layout, run 046, the grade in
  run 064 and the metal revision in run 068, 72 arcs, largest difference
  0.64 ps).

Open:
- Release 1.3 (commit 3622a59, run 073): the base and the grade are signed
  off at the release bars; the metal revision passed every check but record
  (its wire length had not been recorded, now recorded in the working build)
  and stepping B's release sign-off was killed by memory and time. Both need
  their release sign-off again, one whole sign-off at a time, since two side
  by side exceed the machine's memory.
- DRC sees a share of each die. The sign-off's deck checks 60 of the
  die's 300 windows in a run, and `make drc-windows-NAME` counts the
  distinct windows that a configuration's runs saw together. No layout has
  had all 300 windows through the deck: the base 184 of 300 over five draws
  (release 1.1's runs 049 and 035), stepping B 275 over seeds 1 to 27 (run
  062), the grade 210 over its default draw (run 059) and seeds 1 to 6 (run
  063), and the metal revision 247 over its default draw and seeds 1 to 12
  (run 072), with 83 of the 99 windows that hold a changed wire (unseen: 2,9
  2,10 2,17 4,9 4,15 4,16 4,17 4,18 5,18 7,13 7,19 8,11 11,10 11,11 11,12
  11,16). Every run was clean. A draw takes about 5 minutes and 7 cores, and
  no draw may run beside the release's sign-offs, so this session's draws
  went to the metal revision. The windows left over lie mostly under SRAM
  macros, which the draws reach rarely; the router's own check covers the
  whole die with zero markers.
- The grade's spare cells are not listed under the sign-off's structure
  allowances: the structure check finds nothing on them (inputs tied, outputs
  open), and an allowance whose names match nothing fails it.
- The lockstep benches leave out scan, reset pulses under three cycles and
  grants offered while a done is pending, and the metal revision's cannot
  arrange a STATUS read in exactly the cycle after a port first runs dry, so
  a copy whose whole credit-empty output is a cycle late is caught only by
  chance there (the main bench's empty_ports run catches it).
- The block is flat, so flat timing across a hierarchy does not apply.

## Building and testing

The project needs these installed tools: the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout (pictures and the GDS merge),
Verilator, ImageMagick (pictures), Python 3 and the ASAP7 platform of the
OpenROAD flow scripts in `$FLOW_HOME`. The protocol models need the model
checker rumur, which `make model` installs when it is missing.

The test command, which CI runs through `.ci/run`:

```
bash .ci/run
```

It runs `signoff run signoff/mlb.toml --only lock,design,bench,mutants`, the
flow at full size through routing (`make final`), the target checks on the
placed and routed block (`make targets routed-checks`: utilization, outline,
macros, keep-outs, pins, layers, cells, Vt mix, scan and chains, slack at
both corners, router markers and wiring faults), `signoff run --early` on the
placed DEF, the scan shift simulation (`make scan-shift`), the four-state
reset simulation (`make xprop`), the self-tests of the project's own checks
(`make check-selftest`) and the equivalence of both netlists with the RTL
(`make equiv`). For stepping B it then runs the bench and mutants on the
patched copy (`make b-signoff-quick`), the ECO stage on the routed base
(`make b-gds`), the same target, scan shift and four-state checks on its
layout (`make b-routed-checks b-scan-shift b-xprop`) and its equivalence
(`make b-equiv`). For the 1.25 GHz grade it runs the bench and mutants on
its copy (`make fast-signoff-quick`), the lockstep bench against stepping
B's RTL, its self-test and its run with protocol breaks (`make fast-lockstep
fast-lockstep-selftest fast-lockstep-breaks`), its
layout through routing (`make fast-final`) and the target, spare, scan
shift, four-state and equivalence checks on it (`make fast-routed-checks
fast-spares-check fast-scan-shift fast-xprop fast-equiv`). For the metal
revision it runs the bench and mutants on its copy (`make m1-signoff-quick`),
the lockstep bench against the grade's RTL and its self-test (`make
m1-lockstep m1-lockstep-selftest`), the ECO on the grade's routed layout
through its final stage (`make m1-final`) and the target, spare, scan shift,
four-state and paired equivalence checks on it (`make m1-routed-checks
m1-spares-check m1-scan-shift m1-xprop m1-equiv`). A miss that
`signoff/pending` lists would be reported as
such and not fail the run; the list is empty. From a clean clone with an empty HOME it passed all 15 steps of release
1.1's list on commit 775675d in 13 minutes (run 053). With the grade's steps the
list has 24, and from a clean clone of commit f12bccc with an empty HOME
it passed all 24 in 25 minutes, beside the release run (run 061). With the
lockstep seeds with protocol breaks and the metal revision's steps the list
has 34, and from a clean clone of commit 3622a59 with an empty HOME it
passed all 34 in about 33 minutes (run 074). Run 070, on commit 5b3e094,
had failed `make m1-signoff-quick` on the sign-off's limit of twelve bench
runs, which the cases now fit.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make global-route`, `make route`, `make final`, `make gds`, `make image`,
`make sim` and `make sim-four-state` (every testbench run, two-state or
four-state), `make model`, `make b-sim` (the stepping B bench), `make
fast-sim` (stepping B's bench on the grade's copy), `make fast-STAGE` for
the grade's stages and checks, `make endpoint-classes` (every setup endpoint
on the global routes by class), `make fast-image`, `make views` and `make
views-check` (all four configurations), `make ir-points`, `make
b-ir-points` and `make fast-ir-points` (drop fed at points), `make
drc-seed-NAME-SEED`, `make drc-seeds-NAME DRC_SEEDS=...`, `make
drc-record-NAME` and `make drc-windows-NAME` (DRC with other window draws,
kept as rows of `runs/drc/NAME.csv`, and the windows and wiring seen), and
`make m1-STAGE` for the metal revision (`m1-src`, `m1-sim`, `m1-synth`,
`m1-terms`, `m1-eco`, `m1-final`, `m1-gds`, `m1-image`, `m1-mask-diff`,
`m1-ir-points`, `m1-tcl`, `m1-signoff-slack`), `make fast-spares-image`,
and `make signoff`, which rebuilds all four configurations to GDS, the ECOs
included, runs the project's own checks on each and then the whole
sign-off of each, two at a time (outside CI).
