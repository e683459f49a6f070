# Canvasback-MLB

Canvasback-MLB is the word/bit event bridge between the RTL operator engines
of one evaluation quadrant and the gate array of a simulation accelerator. It
turns each word event from the engines into bit events for the gate array, and
gathers the bit events that come back into word events for the engines. The
block is hardened flat in ASAP7 with its core clock at 900 ps at the slow
corner (SS, 0.63 V, 100 C), with five lanes, 16 SRAM macros and about 88,000
placed cells.

![Routed layout of the base revision](doc/images/mlb_routed.png)

The picture shows the routed base revision: the boundary maps and the
queue's overflow macro on the west side, the lane bands with their value
stores and shadows mirrored around the logic, and the crossbar column on the
east side under the gate-side pins. It was drawn from run 017, and the
layout that release 1.0 rebuilds gives the same pixels (the supply drawing is
hidden). Stepping B adds 325 cells to this layout and moves none. The
second picture shows them highlighted on the routed stepping B layout with
its wires hidden (`make b-image`): the threshold logic beside the register
core in the upper left and the skip rule beside the crossbar's credit
counters on the east side.

![Stepping B, cells added by the ECO](doc/images/mlb_b_eco.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, the
review table in `doc/design_review.rst` and the protocol models in
`doc/protocol_models.rst`. `runs/` holds the table of runs and a record of
each run that decided something. `tools/README.rst` names the tools that run
each step.

## Release 1.0

Release 1.0 is commit b616451. `make signoff SIGNOFF_FLAGS=--release
B_SIGNOFF_FLAGS=--record` on a clean clone of it (run 033) rebuilt both
revisions from the checkout, the stepping B ECO included, with layouts byte
for byte equal to the working builds, passed the project's own checks on
both (apart from `make b-equiv`, which ended without an answer and is
listed in `signoff/pending`), and ended:

```
SIGNOFF PASS mlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF OPEN mlb_b (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
```

The base revision (`mlb`) is signed off at the release bars. Stepping B
(`mlb_b`) is **not signed off**: the sign-off's equiv check finds one register
(`regs.core.core_rdata[0]`) whose next state differs from the resynthesized
netlist, in a state of the register core that no access reaches, and the
project's own equivalence run of the ECO netlist ends without an answer.
Both stand in `signoff/pending` with their cause (`runs/012-stepping-b-eco.rst`).
The sign-off's rtl check proves the ECO netlist equal to the stepping B RTL
register by register (two compare points on random cycles, as in the base),
and every gate-level run of its testbench passes. The views and integration
notes cover both revisions. Commits after b616451 change documents, the
stepping B picture and make's prerequisites only, not the layouts.

## Status

The RTL is frozen at commit aba6c8a, and stepping B is the patch in `eco/`
applied to a copy of it. The outline was fixed from the frozen RTL at the
62% starting utilization: a die of 142.668 x 197.91 um and a core of
138.348 x 193.59 um (1.40 tall to 1 wide). Both columns come from run 033
(the clean-clone build and sign-off of commit b616451) unless a row says
otherwise.

| Target | Requirement | Base revision (`mlb`) | Stepping B (`mlb_b`) |
|---|---|---|---|
| Core clock, setup | 900 ps at SS, 5% OCV, 25 ps uncertainty | +5.8 ps | +6.2 ps |
| Hold | at SS and FF, 8 ps uncertainty | +5.8 ps | +5.8 ps |
| Port budgets | 405 ps word and sequencer ports, 585 ps gate ports, 4 ns register port | met (sdc, slack) | met (sdc, slack) |
| Placed cells | about 80,000 | 88,344 (75,758 synthesized) | 88,669 (76,088 synthesized) |
| ECO cells | at most 400 added or moved | | 325 added, 0 moved, 0 resized, 641 nets rerouted |
| Frozen | clock tree, macros, placement, pins, outline | | unchanged (frozen check) |
| SRAM macros | 3 x LANES + 1 | 16 at LANES = 5 | 16 |
| Starting utilization | 62% | 62.0% | as the base |
| Outline | 1.4 tall to 1 wide | core 138.348 x 193.59 um | as the base |
| SLVT share | at most 32% of cells | 8.8% | 8.8% |
| Scan | 16 chains, full scan | 15 x 1,018 core_clk flops, 91 reg_clk flops; shift simulation passes | 1,018 to 1,021 core_clk flops a chain, 91 reg_clk flops; shift simulation passes |
| Routing | signals M1 to M7, M8 and M9 power | M2 to M7, zero router markers, DRC and LVS pass | M2 to M7, zero router markers, DRC and LVS pass |
| Latency | at most 8 cycles | 7 cycles | 7 cycles |
| Throughput | 4 bit events a lane a cycle, 2 words a cycle | 4.000 and 2.000 | 4.000 and 2.000 (at T = 8) |
| Skip rule | other lanes flow while one port is starved | | 4.000 bit events a lane a cycle at T = 4, 0.000 at T = 0 |
| Static IR drop | at most 3% a rail | 1.06% VDD, 1.26% VSS along the M9 straps; 1.81% and 1.59% fed at points every 21.6 um (run 024) | 1.06% and 1.26% along the straps; 1.81% and 1.58% fed at points (run 031) |
| Power | | 165 mW on the sustained workload, 131 mW of it in the macros | 164 mW, 131 mW in the macros |
| Coverage and mutants | 90% of lines and branches | 99.6% and 98.4%; mutants 100% and 95% at the release bars | 99.8% and 98.7%; mutants 100% and 100% |
| Equivalence | netlists equal to the RTL | equiv and rtl pass; `make equiv` proves both netlists | equiv fails on one register (pending); rtl passes; `make b-equiv` no answer (pending) |

Every figure that touches the SRAMs (their timing, power and so the drop)
rests on their typical-only views and is an estimate. Two compare points of
the rtl check (`regs.core.drop_return_pulse[1]` and `[2]`) rest on random
cycles in both revisions.

LANES was set to 5 after the first synthesis: eight lanes gave 114,723
synthesized and 121,448 placed cells, six lanes 88,628 synthesized, and five
lanes 75,645, which came nearest the planned 80,000 placed cells. The macro
count follows as 3 x 5 + 1 = 16, not the 25 of an eight-lane block.

## What is closed and what is open

Closed:
- Specification, interface, integration notes and review table, with the
  cases of the second review, a third review, the protocol models and the
  stepping B review (rows 35 to 43) folded in.
- Protocol models of the messages and of the queue pipeline (`make model`).
  The queue model's free choice of each lane's pop covers the stepping B
  skip rule, and `make model` gives the same results on it.
- RTL of every unit, reference model and self-checking testbench, and the
  stepping B patch of all three (`eco/rtl.patch`, `eco/bench.patch`).
- The flow from RTL to GDS with scan chains, clock trees, routing, a hold ECO
  stage, fill, the supply mesh and the GDS merge, and the stepping B ECO
  stage on the routed base (`make b-gds`), with the project's own target,
  scan shift, four-state and equivalence checks on both.
- The base revision's whole sign-off at the release bars (run 033), the
  supply mesh with its point-fed drop, the routed loop figures
  (`runs/loops.rst`) and the clock gate bench, which catches mutant 108 in
  the sign-off's mutant check (not counted at the release bars).
- Hand-off views of both revisions (`make views`, `make views-check`): GDS,
  LEF abstract, Liberty at SS, TT and FF, netlist, SPEF a corner and SDC by
  mode. The view check passes on both (the base on the layout of commit
  66d0260, stepping B in run 030).
- Stepping B's ECO within the frozen layout (325 cells added, none moved),
  its testbench, coverage and mutants, gatesim, rtl, timing, drop, DRC and
  LVS (run 029 and run 033).

Open:
- Stepping B's equiv check: `regs.core.core_rdata[0]` differs from the
  resynthesized netlist only when the register core is in MAP_DATA with an
  address outside the map, where the RTL reads an out-of-range lane (x).
  Five rewrites of that read or of the ID change in a copy of the patch
  each left the resynthesized netlist different from the ECO's on some bit.
  `make b-equiv` ends without an answer in five forms.
  Both are in `signoff/pending`; stepping B is not signed off.
- DRC of the base with the sign-off's other window draws: seeds 1 and 2
  (run 027) and 3 and 4 (run 035) pass, each on 60 of the die's 300
  windows. The count of distinct windows over the seeds was not taken, so
  how much of the die the five draws cover together is not known.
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
(`make b-equiv`). A miss that `signoff/pending` lists is reported as such and
does not fail the run. From a clean clone with an empty HOME it took 22 to
23 minutes (runs 034, 038 and 039): 14 steps passed, and `make b-equiv` failed,
ending without an answer, and was reported as listed in `signoff/pending`.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final`, `make gds`, `make image`, `make sim` and
`make sim-four-state` (every testbench run, two-state or four-state), `make model`,
`make b-sim` (the stepping B bench), `make views` and `make views-check`,
`make ir-points` and `make b-ir-points` (drop fed at points), and `make
signoff`, which rebuilds both revisions to GDS, the ECO included, runs the
project's own checks on each and then the whole sign-off of each (about 70
minutes and 36 GB, outside CI).
