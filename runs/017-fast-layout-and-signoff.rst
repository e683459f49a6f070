The 1.25 GHz grade to GDS and sign-off
======================================

With the RTL at +27.0 ps at global route (run 056), the grade was built to
GDS with its spare cells by ``make fast-gds`` and signed off with
``signoff run signoff/mlb_fast.toml``. Macros, bands and fences stayed as the
base's, since no class of the starting run pointed at them.

Netlist names
-------------

The first build (run 057, commit ac73d72) routed clean with +16.0 ps of
setup at SS and +5.8 ps of hold at FF in the flow's own report, but the
whole sign-off failed nine checks on one line of the final netlist:

.. code-block:: text

   ERROR gatesim  yosys exited with 1: final.v:469060: ERROR: Cannot add cell
   `\spare_0_tie' because a signal with the same name was already created
   FAIL  parasitics  72 of 90550 loaded nets have no or partial parasitics:
   spare_0_tie, spare_10_tie, ...

Each cluster's tie net carried the name of its tie cell. A netlist holds
wires and cells in one name space, so every check that reads the netlist
stopped there (gatesim, equiv, rtl, structure, crossings, frozen, power,
ir). The tie nets are now ``spare_N_low`` (db4ef3e), and the spare check
fails a tie net named as an instance, which it does on the run 057 layout.
The rebuilt layout (run 058) gives the same timing, cell count and routing.
A first sign-off of it was stopped by the machine running out of memory
with DRC draws and other runs beside it, and was run again alone.

Result
------

Run 059 is the whole sign-off of the run 058 layout with ``--record``:
SIGNOFF PASS mlb_fast, 29 checks passed, the frozen check included. Every
figure that rests on the SRAMs' typical-only views is an estimate.

============================== ============================================
Figure                         Run 059
============================== ============================================
Setup at SS, 800 ps            +23.5 ps (the flow's own report: +16.0 ps)
Hold at FF                     +6.7 ps
Port skew, clock skew          8.2 ps, 18.8 ps
Placed cells                   89,545, 864 of them spare (75,792 logic)
SLVT share                     12.8%
Utilization                    67.4%
Power on the workload          184.1 mW, 147.4 mW in the macros (estimate)
Drop along the straps          1.58%
Drop fed at points             2.03% VDD, 1.78% VSS (make fast-ir-points)
Coverage                       99.8% lines, 98.7% branches
Mutants                        29 of 30 (93.3% by the locked bench alone),
                               control 20 of 20 (95.0%)
Frozen                         ports, pins, pin order, outline as the base
Router markers, DRC            0, drc passes on the default draw
============================== ============================================

The loop report at 800 ps (``LOOP_STAGE=6_final make fast-tcl
SCRIPT=flow/loop_report.tcl``, on the flow's own extraction):

.. code-block:: text

   block    setup 16.0 ps at slow  hold 5.8 ps at fast
   select   loop       setup   102.4 ps  depth 16
   select   entry      setup    90.4 ps  depth 13
   select   store      setup    81.7 ps  depth 18
   select   group_0    setup    85.2 ps  depth 15
   merge_3  entry      setup   108.9 ps  depth 10
   merge_0  loop       setup   116.3 ps  depth 17

The project's own checks on the run 058 layout pass: ``make
fast-routed-checks`` (16 chains, 12.8% SLVT, 0 markers),
``fast-spares-check`` (72 clusters, 864 cells, 0.96%, every row point
within 14.91 um), ``fast-scan-shift`` through all 16 chains,
``fast-xprop``, ``fast-equiv`` (both netlists against the grade's RTL) and
``fast-lockstep`` with its self-test. The lockstep bench also passes its
four seeds with ``LOCKSTEP_PLUSARGS=+protocol_breaks=50``, which adds the
forbidden inputs whose outcome the interface defines (a word stamped at or
before the granted delta after seq_sent among them).

The surviving mutant 16 inverts the read clock of lane 3's shadow macro.
It lies in the base's logic, not in the grade's patch, and the locked bench
cannot change here, so it stands as a listed weakness. The mutant check
passes at its bar, so no pending row is needed.
