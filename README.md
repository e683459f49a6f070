# Canvasback-MLB

Canvasback-MLB is the word/bit event bridge between the RTL operator engines
of one evaluation quadrant and the gate array of a simulation accelerator. It
turns each word event from the engines into bit events for the gate array, and
gathers the bit events that come back into word events for the engines. The
block is hardened flat in ASAP7 with its core clock at 900 ps at the slow
corner (SS, 0.63 V, 100 C), with five lanes, 16 SRAM macros and about 88,000
placed cells.

![Routed layout, run 017](doc/images/mlb_routed.png)

The picture shows the routed block of run 017: the boundary maps and the
queue's overflow macro on the west side, the lane bands with their value
stores and shadows mirrored around the logic, and the crossbar column on the
east side under the gate-side pins.

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, the
review table in `doc/design_review.rst` and the protocol models in
`doc/protocol_models.rst`. `runs/` holds the table of runs and a record of
each run that decided something. `tools/README.rst` names the tools that run
each step.

## Status

The RTL is frozen at commit aba6c8a. The outline was fixed from it at the
62% starting utilization: a die of 142.668 x 197.91 um and a core of
138.348 x 193.59 um (1.40 tall to 1 wide). The figures below come from run
017, the flow of commit 5aaf369 on that RTL, and from the whole sign-off run
on it (`runs/010-signoff-run-017.rst`, figures in `runs/signoff.csv`). That
run passed every check and failed only on three rows of `signoff/pending`
that no longer had anything under them. With the rows removed, the next whole
run gave SIGNOFF PASS, so the base revision is signed off at these targets.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Core clock, setup | 900 ps at SS, 5% OCV, 25 ps uncertainty | +6.8 ps | whole sign-off of run 017, commit 0d5813d |
| Hold | at SS and FF, 8 ps uncertainty | +5.7 ps | whole sign-off of run 017, commit 0d5813d |
| Port budgets | 405 ps word and sequencer ports, 585 ps gate ports, 4 ns register port | met (sdc, slack) | whole sign-off of run 017, commit 0d5813d |
| Placed cells | about 80,000 | 88,344 (75,758 synthesized) | flow run 017, commit 5aaf369 |
| SRAM macros | 3 x LANES + 1 | 16 at LANES = 5 | flow run 017, commit 5aaf369 |
| Starting utilization | 62% | 62.0% | flow run 017, commit 5aaf369 |
| Outline | 1.4 tall to 1 wide | core 138.348 x 193.59 um | flow run 017, commit 5aaf369 |
| SLVT share | at most 32% of cells | 8.8% | flow run 017, commit 5aaf369 |
| Scan | 16 chains, full scan | 16 chains (15 x 1,018 core_clk flops, 91 reg_clk flops), every flop a scan flop, shift simulation passes | flow run 017, commit 5aaf369; shift simulation in CI, commit 639b91c |
| Routing | signals M1 to M7, M8 and M9 power | M2 to M7, zero router markers, DRC and LVS pass | whole sign-off of run 017, commit 0d5813d |
| Latency | at most 8 cycles | 7 cycles | testbench latency run in the whole sign-off, commit 0d5813d |
| Throughput | 4 bit events a lane a cycle, 2 words a cycle | 4.000 and 2.000 | testbench workload run in the whole sign-off, commit 0d5813d |
| Static IR drop | at most 3% a rail, 3 mW a macro | 1.74% fed along the M9 straps (3.20% on VDD fed at points every 21.6 um) | whole sign-off of run 017, commit 0d5813d (estimate) |
| Power | | 165 mW on the sustained workload, 131 mW of it in the macros | whole sign-off of run 017, commit 0d5813d (estimate) |
| Coverage and mutants | 90% of lines and branches | 99.6% and 98.4%, mutants 100% and 95% caught | whole sign-off of run 017, commit 0d5813d |
| Equivalence | netlists equal to the RTL | proved for the synthesized and routed netlists | `make equiv` in CI on run 017's netlists, commit 639b91c |

Every figure that touches the SRAMs rests on their typical-only views and is
an estimate.

LANES was set to 5 after the first synthesis: eight lanes gave 114,723
synthesized and 121,448 placed cells, six lanes 88,628 synthesized, and five
lanes 75,645, which came nearest the planned 80,000 placed cells. The macro
count follows as 3 x 5 + 1 = 16, not the 25 of an eight-lane block.

## What is closed and what is open

Closed:
- Specification, interface, integration notes and review table, with the
  cases of the second review, a third review and the protocol models folded
  in.
- Protocol models of the messages and of the queue pipeline (`make model`).
- RTL of every unit, reference model and self-checking testbench (twelve
  runs, line coverage 99.6%, branch coverage 98.4%, mutants caught at the
  bars).
- The flow from RTL to GDS with scan chains, clock trees, routing, a hold ECO
  stage, fill and the GDS merge; the project's own target, scan shift,
  four-state and equivalence checks.
- The whole sign-off of the base revision: `signoff run signoff/mlb.toml` on
  run 017 ends `SIGNOFF PASS mlb: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults` (commit 5aaf369 layout, frozen RTL aba6c8a).
  `make signoff` from a clean clone of commit 639b91c rebuilt the same layout
  byte for byte, passed the project's own checks (targets, routed checks,
  scan shift through all 16 chains, four-state runs, equivalence) and ended
  with the same SIGNOFF PASS.

Also closed since run 017 (commits 66d0260 to a641c34):
- Supply mesh stage (`flow/supply_mesh.tcl`): fed at points every 21.6 um,
  VDD drops 1.81% and VSS 1.59% (`make ir-points`, run 024; before: 3.20% and
  2.89%, run 021). The whole sign-off of the mesh layout (run 025, commit
  66d0260) ended SIGNOFF PASS: setup +5.78 ps, hold +5.77 ps, drop at the
  block pins 1.06% VDD and 1.26% VSS, 165 mW (estimates on the SRAMs'
  typical-only views). The table above still gives run 017's figures.
- Routed loop figures in `runs/loops.rst` (commit c599f3b).
- Hand-off views of the base revision (`make views`, `make views-check`,
  commit 5578ab1).
- The clock gate bench (`tb/mlb_clock_gate_tb.sv`) catches mutant 108 (lane 0
  clock enable stuck on): `signoff run --only lock,design,bench,mutants` at
  commit a641c34 passed, 16 of 16 bench items, and lists mutant 108 as caught.
- DRC with two more seeds (`--only drc --seed 1` and `--seed 2`) on the
  rebuilt mesh layout of commit a641c34: both pass. Seeds 3 and 4 were not run.

Open:
- Stepping B: the specification, review rows 35 to 43 and the RTL patch
  (`make b-src b-sim b-synth b-equiv-synth`) are committed. The ECO stage
  (`make b-gds`, commit 2619f27) runs and places 324 cells with 1 cell added
  by repair and 48 resized, but its equivalence (`make b-equiv`), scan shift,
  the stepping B testbench patch and the whole sign-off of `signoff/mlb_b.toml`
  have not been run on it; stepping B is not signed off.
- Hand-off views of stepping B and release 1.0.
- Two compare points of the RTL check rest on random cycles.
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
(`make equiv`). A miss that `signoff/pending` lists is reported as such and
does not fail the run. It took about 35 minutes on this machine.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final`, `make gds`, `make image`, `make sim` and
`make sim-four-state` (every testbench run, two-state or four-state), `make model`,
and `make signoff`, which rebuilds the block to GDS, runs the project's own
checks and then the whole sign-off (about 30 minutes and 36 GB, outside CI).
