Window class off the grant pin
==============================

Run 005 missed setup at SS by 5.7 ps at placement, with all of its 15 worst
endpoints on the ingress window-class registers. Each path began at
``seq_grant_delta`` or ``seq_done_ready``, which arrive 405 ps into the cycle,
and classified the held events against the base that the handshake was about
to set.

Only the first grant after a core reset now sets the window base. Every later
grant carries the base already, because the sequencer grants consecutive
deltas, so the grant delta no longer reaches the window paths. The done
handshake still moves the base, and its two candidate classes are worked out
from registers and picked by the handshake.

.. code-block:: text

   run 006, commit 2697771
   slow  setup wns     14.6 ps  tns        0.0 ps  hold wns      8.6 ps
   fast  setup wns    148.2 ps  tns        0.0 ps  hold wns     -7.8 ps
   cells 81161, scan flops 15361, SLVT 5362 (6.6 %), cell area 12148.1 um2

   Startpoint: seq_done_ready (input port clocked by core_clk)
   Endpoint: ingress.head_window[5]$_DFFE_PP_
                                 14.6   slack (MET)

===================== ======== ========
Figure                run 005  run 006
===================== ======== ========
WNS at SS (ps)        -5.7     14.6
TNS at SS (ps)        -5.7     0
Placed cells          80,958   81,161
===================== ======== ========

The worst path is now the done handshake into the same registers. Hold was not
repaired (the fast-corner misses are SRAM read addresses with ideal clocks),
and the shift mode was not timed in the flow.
