# Canvasback-MLB

Canvasback-MLB is the word/bit event bridge between the RTL operator engines
of one evaluation quadrant and the gate array of a simulation accelerator. It
turns each word event from the engines into bit events for the gate array, and
gathers the bit events that come back into word events for the engines. The
block is hardened flat in ASAP7 with its core clock at 900 ps at the slow
corner (SS, 0.63 V, 100 C). The specification is `doc/plan.rst`, the ports
and registers are in `doc/interface.rst`, and the review table is in
`doc/design_review.rst`.

![Placed layout, run 006](doc/images/mlb_placed.png)

The picture shows the placed block of run 006: the boundary maps and the
queue's overflow macro on the west side, the lane bands with their value
stores and shadows mirrored around the logic, and the crossbar column on the
east side under the gate-side pins.

## Status

The design is placed at full size (LANES = 5) and **not signed off**. Clock
tree, routing, GDS, the scan stitching and the stepping B ECO are still open.
The figures below come from run 006 at commit 2697771 unless a row says
otherwise; figures that rest on the typical-only SRAM views are estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 900 ps at SS | WNS +14.6 ps at placement (estimated wires, ideal clocks) | 006 |
| Hold | checked at SS and FF | -7.8 ps at FF, not yet repaired (SRAM read addresses) | 006 |
| Placed cells | about 80,000 | 81,161 (75,510 synthesized) | 006 |
| SRAM macros | 3 x LANES + 1 | 16 at LANES = 5 | 006 |
| Starting utilization | 62% | 62.0% | 006 |
| Outline | 1.4 tall to 1 wide | core 138.3 x 193.6 um (1.400) | 006 |
| SLVT share | at most 32% of cells | 6.6% | 006 |
| Scan | 16 chains, full scan | all 15,361 flops are scan flops; chains not stitched | 006 |
| Routing layers | signals M1 to M7 | M2 to M7 set; not routed yet | 006 |
| Latency | at most 8 cycles | 7 cycles by the specification; bench figure pending | |
| Throughput | 4 bit events a lane a cycle, 2 words a cycle | bench figure pending | |
| Static IR drop | at most 3% a rail | not run | |

LANES was set to 5 after the first synthesis: eight lanes gave 114,723
synthesized and 121,448 placed cells, six lanes 88,628 synthesized, and five
lanes 75,645, which comes nearest the planned 80,000 placed cells. The macro
count follows as 3 x 5 + 1 = 16. `runs/` holds the table of runs and a record of
each run that decided something.

## What is closed and what is open

Closed:
- Specification, interface description and review table, with the six cases of
  the second review and twelve of a third review folded in.
- RTL of every unit, the reference model and the flow through placement with
  the target checks.

Open:
- The self-checking testbench is being brought up against the RTL and the
  reference model; its state is in `tb/pending`.
- Clock tree, routing, GDS, scan stitching, the whole sign-off run, RTL freeze
  and the stepping B ECO.
- The block is flat, so flat timing across a hierarchy does not apply.

## Building and testing

The project needs these installed tools: the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD (pictures), Verilator, Python 3 and the ASAP7 platform of the
OpenROAD flow scripts in `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`:

```
bash .ci/run
```

It runs the self-tests of the project's own checks, `signoff run
signoff/mlb.toml --only lock,design,bench`, the flow at full size through
placement (`make place`), the floorplan, scan and slack target checks on the
placed design (`make targets`) and `signoff run --early` on the placed DEF.

Other targets: `make synth`, `make floorplan`, `make place`, `make image`,
`make sim` (every bench run in the simulator), `make model` (the protocol
models, outside CI).
