Stepping B by ECO on the routed base
====================================

Stepping B was made by ``make b-gds`` on the routed base of the supply mesh
layout (run 025's layout, rebuilt by ``make flow`` from commit 902a63e). The
stage reads ``build/flow/6_final.odb``, adds the two patch modules, each
synthesized alone from ``eco/``, places them beside the register core and
the crossbar's credit counters, hangs the twelve new flops on existing
core_clk leaves, splices them into the chains, repairs timing with every
base cell and net held, and routes the touched nets again. It took 2
minutes on eight cores.

What the stage did
------------------

.. code-block:: text

   eco: blocked flag _024690_ reaches the pops of lanes 0 1 2 3 4
   eco: mlb_threshold adds 41 cells under regs.core
   eco: mlb_skip_rule adds 283 cells under crossbar
   eco: 324 cells placed, at most 12.96 um from their targets
   eco: 1 cells added by repair
   eco: 550 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

The repair resized 48 of the new cells (38 of them to SLVT) and added one
buffer. No base cell was resized or moved. The new flops went to chains 0, 1,
3, 4, 6 and 14, each within 10.3 um of the flop it follows, so the core
chains now hold 1,018 to 1,021 flops. The splice takes the chain with the
fewest new flops only among links within its 12 um radius, and the flops
sit near few chains, so two chains took three each. The sign-off's frozen check counts 325 cells
added, none moved, removed or resized, and 641 nets rerouted (it also
counts the nets whose wires the router redrew around the new ones).

Before and after
----------------

The base column is the rebuilt base layout, the stepping B column the ECO's
result of release 1.0, and the last column the ECO after every read past the
end of an array got a value (``runs/014-stepping-b-defined-reads.rst``).
Slack and drop come from the whole sign-off (run 025 for the base, run 029
and run 045 for stepping B) unless the row says otherwise. Every figure that
touches the SRAMs rests on their typical-only views and is an estimate.

============================================== ================ ================ ================
Figure                                         Base             Stepping B 1.0   Stepping B 1.1
============================================== ================ ================ ================
Cells added, moved, resized (frozen check)     n.a.             325, 0, 0        353, 0, 1
Cells added plus moved (goal at most 400)      n.a.             325              353
Nets rerouted (frozen check)                   n.a.             641              712
Placed cells                                   88,344           88,669           88,697
Setup slack at SS, sign-off                    +5.8 ps          +6.2 ps          +6.3 ps
Hold slack, sign-off (FF)                      +5.8 ps          +5.8 ps          +5.8 ps
Setup at SS / hold at FF, flow's extraction    +9.6 / +5.9 ps   +9.6 / +5.9 ps   +9.7 / +5.9 ps
Select loop, routed setup slack                +160.8 ps        +160.7 ps        +160.6 ps
Select loop, routed hold slack                 +39.8 ps         +39.7 ps         +39.7 ps
Select loop box (um)                           (4.7 88.0)       unchanged        unchanged
                                               (50.6 131.2)
Worst group register into the loop, setup      no path          +66.9 ps         +62.4 ps
                                                                (lane 0)         (lane 0)
Blocked flag into the loop, setup              +253.1 ps        +184.4 ps        +185.0 ps
Drop along the M9 straps, VDD / VSS            1.06% / 1.26%    1.06% / 1.26%    1.06% / 1.26%
Drop fed at 63 points a rail, VDD / VSS        1.81% / 1.59%    1.81% / 1.58%    1.81% / 1.58%
Router markers, sign-off DRC                   0, pass          0, pass          0, pass
Power on the workload                          165 mW           164.4 mW         164.4 mW
Equivalence with the resynthesized netlist     n.a.             1 register       equal
                                                                differs
============================================== ================ ================ ================

In the 1.1 column the resized cell is a base cell that the threshold swap
after extraction moved to a faster threshold voltage in place, and the drop
fed at points comes from ``make b-ir-points`` on the new layout.

The loop figures come from ``LOOP_STAGE=6_final make tcl
SCRIPT=flow/loop_report.tcl``, once on ``build/flow`` and once with
``RESULTS_DIR=build/b/flow``. In the base the group registers reach the
queue's pops through the crossbar's grant only, and the loop report found no
path from them. In stepping B each lane's group port and valid bit reach its
pop through the skip rule, and the worst of these paths has 66.9 ps of
setup. The port flags and the threshold are flops beside the crossbar, so
the loop itself did not lengthen.

Sign-off of stepping B
----------------------

Run 029, ``signoff run signoff/mlb_b.toml`` on this layout at commit
7985fad, passed 28 checks, among them bench (16 of 16, with the clock gate
bench), coverage (99.8% of lines, 98.7% of branches), mutants (30 of 30 and
20 of 20), gatesim (24 of 24), frozen, rtl, slack, electrical, drc and lvs.
It failed two:

.. code-block:: text

   FAIL  equiv   registers: 1 of 15373 registers' next states differ from the synthesised netlist: regs.core.core_rdata[0]
   ERROR record  run: runs/signoff.csv has no row for mlb_b: run once with --record, and commit it

The rtl check compares the same netlist with the patched RTL and passes:

.. code-block:: text

   PASS  rtl     registers: 15371 of 15373 registers' next states proved equal to the RTL
                 (2 rest on 20000 random cycles: regs.core.drop_return_pulse[1], [2], as in the base)

Cause of the equiv miss
-----------------------

A register-by-register comparison of the ECO netlist with the resynthesized
netlist (the equivalence tool with registers paired by name) gave a trace
for bit 0 of core_rdata. The register core is in MAP_DATA (state 4) and the
held address has bits [12:10] = 2, so map_lane = 2 - 4 = 6. The RTL then
reads ``map_rdata[map_lane]`` beyond its five lanes, which is x. No access
reaches that state, since MAP_DATA follows only a hit in the map (lanes 0 to
4). The base synthesis resolved the x one way for bit 0, and the ECO keeps
its logic. Resynthesis of the patched RTL, in which bits 0 and 1 of the
read data changed for the ID register, resolved it another way. The other
31 bits came out as in the base.

Three attempts to remove the x, and one to leave the read logic as the base
has it, each in a copy of the patch, resynthesized and compared with the ECO
netlist the same way:

======================================================== ===========================
Definition of an out-of-range map read                   Bits that differ
======================================================== ===========================
every bit from lane 4                                    1 to 31
zero; the old value kept; lane map_lane[1:0]             0 to 31, each
bit 0 from lane 4, the rest x                            1
bit 0 from lane 4, bit 1 from lane 0, 1, 2, 3 or zero    1 and 2, or 1
x kept; ID bits set after the case or at the load        0
======================================================== ===========================

Each pin moves the resynthesized choice to the next bit, so the base
synthesis's choices are no rule that the RTL can state. We left the patch
as it is. ``signoff/pending`` lists the miss with this cause.

The project's own equivalence run (``make b-equiv``, the ECO netlist
against the patched RTL) ended without an answer in every form tried: with
the stages of the stepping B synthesis as hints (600 s), with the base's
(600 s), with both (900 s), with both resets named (900 s) and in the
tool's reset mode (a budget of 1,800 s, whose search ended at 1,223 s).
Each search found no relation between the registers. It is listed in ``signoff/pending`` too, and the sign-off's rtl
check stands in for it.

A gate-level run of the stepping B testbench on the ECO netlist, from a
random start state with the simulator (latency, workload, registers,
core_reset and the four skip cases), passed every case before the sign-off
run's gatesim check did the same for all twelve runs.

Not checked
-----------

- The equivalence of the ECO netlist with the patched RTL is not proved by
  the project's own run. The sign-off's rtl check proves it register by
  register, with two registers on random cycles.
- The drop fed at points (``make b-ir-points``, run 031) was taken once on
  the ECO layout, at the typical corner only and with no other feed
  pattern. The point-fed row of the base is run 024's.
- DRC ran on the sign-off's default 60 of 300 windows only.

For release 1.1 the first point is closed by ``make b-equiv``
(``runs/014-stepping-b-defined-reads.rst``), and DRC of the new layout ran
with two more seeds (the README gives the windows covered).
