Routed block against sign-off slack
===================================

Run 009 is the first complete route of the block, on the RTL of commit
571c72e (egress payload zero while not valid) with the flow's own files
uncommitted. It routed with no router violation, no wiring fault and no
antenna violation, and the GDS merged with every cell but the two fake
macros filled in. The flow's own extracted timing met at both corners:

.. code-block:: text

   slow  setup wns      5.6 ps  tns        0.0 ps  hold wns     14.9 ps
   fast  setup wns    139.8 ps  tns        0.0 ps  hold wns      2.3 ps
   cells 91787, scan flops 15361, SLVT 5531 (6.0 %), cell area 13110.7 um2

Sign-off's slack and electrical checks then failed on three counts:

.. code-block:: text

   fail port_buffers: 136 ports meet logic with no buffer or pad between: core_rst_n, gate_in0_valid, ...
   fail hold/func/FF: -0.000212 ns, gate_in1_event[14] to return_path.entry[164]$_DFFE_PP_/D
   fail setup/shift/SS: -3.3989 ns, scan_in[6] to regs.front.held_wdata[18]$_DFFE_PP_/SI
   fail output_setup/shift/SS: -3.2272 ns, regs.front.reg_rdata[25]$_DFFE_PP_/QN to scan_out[6]

Functional setup met at every corner. The shift failures were the
constraints: the front end's chain shifts on reg_clk, but its scan ports had
delays on core_clk, so the crossing bound of 900 ps held a 4 ns port delay.
The front end's chain is now fixed on scan_in[15] and scan_out[15], and both
modes put those two ports on reg_clk. Placement now buffers every port
(496 input and 1,120 output buffers). The hold margin went from 15 to 20 ps,
because routing had used up to 13 ps of it.

Run 010 carries these fixes:

========================== ============ ============
Figure                     run 009      run 010
========================== ============ ============
WNS at SS, routed          +5.6 ps      +2.9 ps
hold at FF, routed         +2.3 ps      +10.5 ps
global route overflow      0            0
router violations          0            0
hold buffers behind tree   8,442        17,508
placed cells               91,787       101,510
========================== ============ ============

The larger margin doubled the hold buffers, mostly on the chains' SI pins,
and the block now has 1,510 cells over the planned range of 80,000 within
25%. A hold repair on the routed database, with the margin back at 15 ps, is
the next step.

Sign-off's slack and electrical checks pass on run 010, in both modes at
every corner:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=0.9 setup_slack_ns=0.004471 hold_slack_ns=0.009758

Not checked: the whole sign-off (clocks, routing, DRC, LVS, power and the
rest), the early run on run 010's stitched placement (run 009's passed), and
a shift simulation through the chains.
