# Canvasback-MLB

Canvasback-MLB is the word/bit event bridge between the RTL operator engines
of one evaluation quadrant and the gate array of a simulation accelerator. It
turns each word event from the engines into bit events for the gate array,
and gathers the bit events that come back into word events. The block is
hardened flat in ASAP7 at 900 ps at the slow corner (SS, 0.63 V, 100 C) with
five lanes, 16 SRAM macros and about 89,000 placed cells. Four
configurations are built from this checkout and pass the sign-off command at
every level (release 1.3): the base revision (`mlb`), stepping B (`mlb_b`, a
functional ECO on the routed base), the 1.25 GHz grade (`mlb_fast`, stepping
B's function at 800 ps on the same outline and pins) and the grade's metal
revision (`mlb_fast_m1`, eight credit-empty status bits built from spare
cells, base layers unchanged). The design is not signed off, because its
throughput requirement is missed outside one granted delta (see the table
below).

<img src="doc/images/mlb_routed.png" width="240" alt="Routed layout of the base revision">

## Targets and results

Every column comes from release 1.3's run 077 (`make signoff` with every
configuration at `--release`, clean clone of commit 249e7fe) unless its cell
names another run. Runs and commits are listed in `runs/runs.csv`.

| Target | Requirement | `mlb` | `mlb_b` | `mlb_fast` | `mlb_fast_m1` |
|---|---|---|---|---|---|
| Run, commit | | 077, 249e7fe | 077, 249e7fe | 077, 249e7fe | 077, 249e7fe |
| Core clock, setup | 900 ps at SS (grade 800 ps), 5% OCV, 25 ps uncertainty | +5.8 ps | +6.3 ps | +23.5 ps at 800 ps | +23.1 ps at 800 ps |
| Hold | SS and FF, 8 ps uncertainty | +5.8 ps | +5.8 ps | +6.7 ps | +4.7 ps |
| Port budgets | 405 ps word and sequencer, 585 ps gate, 4 ns register (grade 360 and 520 ps) | met | met | met | met |
| Placed cells | about 80,000 | 88,344 | 88,697 | 89,545 | 89,545 |
| ECO | at most 400 cells added or moved | | 353 added, 0 moved | | metal only: 58 spare cells used, none placed or moved (the eight flops count as added under their new names) |
| Frozen | layout of the start kept | | clock tree, macros, placement, pins, outline | ports, pins, outline as the base | base layers, clock tree, M8, V8, M9 as the grade |
| SRAM macros | 3 x LANES + 1 | 16 (LANES = 5) | 16 | 16 | 16 |
| Utilization, outline | 62%, 1.4 tall to 1 wide | 62.0%, 1.40 | as the base | as the base | as the grade |
| SLVT share | at most 32% of cells | 8.8% | 8.8% | 12.8% | 12.8% |
| Scan | 16 chains, full scan | shift passes | shift passes | shift passes | shift passes, 8 new flops on chains |
| Routing | signals M1 to M7 | M2 to M7, DRC and LVS pass | same | same | same; masks M2 to M7, V1 to V6 change |
| DRC windows seen | | 249 of 300, 90.0% of wiring (runs 077, 078) | 60 of 300, 23.9% of wiring (run 077; list started afresh) | 228 of 300, 84.0% of wiring (runs 077, 078) | 247 of 300, 90.2% of wiring; 83 of 99 changed windows (run 072) |
| Latency | at most 8 cycles | 7 | 7 | 7 | 7 |
| Throughput, stream offered after its grant, inside one delta | 4 bit events a lane a cycle, 2 words a cycle | 4.000, 2.000 | 4.000, 2.000 | 4.000, 2.000 | 4.000, 2.000 |
| Throughput, words queued before their grant (run 080, 14c9da4) | 2 words a cycle | **missed**: 1.000 | **missed**: 1.000 | **missed**: 1.000 | **missed**: 1.000 |
| Throughput across delta changes (run 080, 14c9da4) | 4 bit events a lane a cycle | **missed**: 8 idle gate-port cycles a change, 3.750 over 100-cycle deltas | **missed**: the same | **missed**: the same | **missed**: the same |
| Static IR drop along the straps, VDD and VSS | at most 3% a rail | 1.06%, 1.26% | 1.06%, 1.26% | 1.19%, 1.58% | 1.19%, 1.58% |
| Static IR drop fed at points | at most 3% a rail | 1.81%, 1.59% (run 024, 66d0260) | 1.81%, 1.58% (run 047, 88c6b36) | 2.03%, 1.78% (run 059, f12bccc) | 2.03%, 1.78% (run 071, 5b3e094) |
| Power (workload) | | 165 mW | 164 mW | 184 mW | 184 mW |
| Line and branch coverage | 90% | 99.6%, 98.4% | 99.8%, 98.7% | 99.8%, 98.7% | 99.8%, 98.7% |
| Mutants caught | release bars | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| Spare cells | about 1%, every row point within 15 um (grade) | | | 864 (0.96%), 14.91 um | 58 used, 806 held to their ties |
| Equivalence | netlists equal to the RTL | pass | pass | pass | pass, registers paired by name |

Figures that touch the SRAMs (their timing and power, and so the drop) rest
on their typical-only views and are estimates.

## Closed and open

Closed:
- Specification, interface, integration notes, review table and protocol
  models (`doc/`).
- RTL, model and testbench of the base, and the patches of stepping B
  (`eco/`), the grade (`fast/`) and the metal revision (`m1/`), each with
  its bench cases and, for the grade and the revision, a lockstep bench.
- Flows from RTL to GDS for all four configurations, the ECOs included, with
  the project's own target, scan shift, four-state and equivalence checks.
- Release 1.3 (commit 249e7fe, run 077): SIGNOFF PASS for `mlb`, `mlb_b`,
  `mlb_fast` and `mlb_fast_m1` at the release bars from one `make signoff`,
  with each sign-off's peak memory measured (`doc/integration.rst`).
- Hand-off views of every configuration (`make views`, `make views-check`).

Open:
- Throughput is missed outside one granted delta. Words that arrive before
  their grant, as the four-delta window lets engines send them, spill into
  the overflow regions, which then take one spill and give one refill a
  cycle for as long as the stream lasts, so the two word ports accept one
  word a cycle together. Each delta change leaves the gate-side ports idle
  for 8 cycles, because done waits for the crossbar to empty before the next
  grant starts its pops. The bench run queued_stream measures both (`make
  throughput-runs`, `make throughput`), and `signoff/pending` lists the miss.
- No layout has had all 300 DRC windows through the sign-off's deck, which
  checks 60 a run. The counts above add up the draws recorded in
  `runs/drc/`; every draw was clean, and the router's own check covers the
  whole die with zero markers.
- The grade's spare cells are not listed under the sign-off's structure
  allowances, since the structure check finds nothing on them and an
  allowance that matches nothing fails.
- The lockstep benches leave out scan, reset pulses under three cycles and
  grants offered while a done is pending.

## Building and testing

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD and
KLayout (pictures, GDS merge), Verilator, ImageMagick, Python 3 and the
ASAP7 platform of the OpenROAD flow scripts in `$FLOW_HOME`. `make model`
installs the model checker rumur when it is missing.

The test command, which CI runs:

```
bash .ci/run
```

It runs, for each configuration, the sign-off's lock, design, bench and
mutant checks on its RTL copy, its layout through routing (or its ECO), the
project's target, scan shift, four-state and equivalence checks on the
layout, the lockstep benches of the grade and the metal revision, and the
self-tests of the project's own checks; `.ci/run` lists the steps. A miss
that `signoff/pending` lists is reported as such and does not fail the run;
the list holds the throughput miss alone. From a clean clone of commit
91c5c5f with an empty HOME it passed 35 of its 36 steps in 27 minutes, and
the 36th, `throughput`, failed as listed (run 083).

`make signoff` rebuilds all four configurations to GDS, runs the project's
own checks on each and then the whole sign-offs on three cores each, in
groups that keep 8 GB of the machine free by their measured peak memory (the
grade alone, the metal revision alone, then the base beside stepping B;
`doc/integration.rst`). Outside CI; release 1.3's run, two at a time, took
2 hours 22 minutes, and the grouped schedule has not been run as a whole. A release sets `SIGNOFF_FLAGS`, `B_SIGNOFF_FLAGS`,
`FAST_SIGNOFF_FLAGS` and `M1_SIGNOFF_FLAGS` to `--release`. Stages run one
by one as `make synth`, `floorplan`, `place`, `cts`, `global-route`,
`route`, `final`, `gds`, with `b-`, `fast-` and `m1-` prefixes for the other
configurations; `make drc-seed-NAME-SEED`, `drc-record-NAME` and
`drc-windows-NAME` draw, record and count DRC windows.

## Documents

- `doc/plan.rst`: the specification, with the grade and the metal revision.
- `doc/interface.rst`: ports, registers and timing of the interfaces.
- `doc/integration.rst`: integration notes, views, sign-off status and the
  sign-off run's memory.
- `doc/releases.rst`: release history and pictures of every layout.
- `doc/design_review.rst`, `doc/protocol_models.rst`: review table and
  protocol models.
- `runs/runs.csv` and `runs/*.rst`: every run and the records of those that
  decided something; `runs/drc/`: the DRC windows each draw saw.
- `tools/README.rst`: the tools behind each step.
