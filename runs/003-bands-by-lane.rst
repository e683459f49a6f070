Floorplan for an odd lane count
===============================

With LANES = 5 the macro script still cut the core into four equal bands, so
the sixteen macros filled the lower two and a half bands and the north part
of the die held logic only. Placement met the clock (run 003), but the lane
macros no longer spread over the die as the floorplan intends.

.. code-block:: text

   run 003   slow  setup wns      0.8 ps  hold (fast) -1.4 ps  cells 80928

The bands are now sized by lane: each lane gets an equal share of the height
below the register strip (37.6 um at five lanes), and a band holds two lanes,
or one at the top when the count is odd. The overflow macro is centred on
the core's mid-height, beside the word input pins.

.. code-block:: text

   run 004   slow  setup wns    -10.6 ps  hold (fast) -5.5 ps  cells 81182

The target checks then failed one item: in the one-lane band, the value
store and the shadow both faced east in one row, and the check read them as
a pair that does not face. A lane alone in its band now puts its shadow in
lane b's slot (R0, pins west), so its two macros face each other across the
expander and reassembler logic.

.. code-block:: text

   run 005   slow  setup wns     -5.7 ps  tns -5.7 ps  hold (fast) -10.5 ps
             cells 80958, SLVT 5.9 %, global route overflow 0

=========== ======== ======== ======== =========
Run         WNS (ps) TNS (ps) cells    overflow
=========== ======== ======== ======== =========
003         +0.8     0        80,928   not run
004         -10.6    -10.6    81,182   0
005         -5.7     -5.7     80,958   0
=========== ======== ======== ======== =========

The differences in slack between these runs are within the spread that one
placement shows from small changes. The one failing endpoint in 004 and 005
is the same.

Worst paths
-----------

Every one of the 15 worst endpoints is an ``ingress.head_window`` or
``ingress.skid_window`` register. Each path starts at ``seq_grant_delta`` or
``seq_done_ready`` (405 ps input delay) and computes the window class of the
held events against the base that the grant or the done handshake is about
to set: a 16-bit subtraction, the compare and the choice between heads,
skids and inputs, 17 cells deep. The fix belongs in the RTL: register the
grant before it is used, or classify against the registered base and correct
in the next cycle. The next worst endpoints by unit:

============ ========= ===============================================================
Unit         Slack     Worst path
============ ========= ===============================================================
ingress      -5.7 ps   seq_grant_delta[4] to ingress.head_window[0]
sequencer    +34.5 ps  to sequencer_port.seq_idle
expander     +42.0 ps  lane[4].expander.head_mask[9] to lane[4].expander.group_value[3]
return       +44.8 ps  seq_grant_valid to return_path.credit_owed[10]
crossbar     +51.8 ps  crossbar.outstanding[3] to crossbar.gate_out_event[92]
queue        +72.5 ps  ingress.head_window[0] to queue.fifo_value[148]
reassembler  +79.4 ps  return_path.read_pointer[5] to lane[1].reassembler.input_index[1]
============ ========= ===============================================================

The tightest routing spot (121%) lies in the channel between lane 1's map and
its value store, where the map's pins meet the expander's address and data.

Not checked
-----------

Slack is at placement with ideal clocks and estimated wires. Hold was not
repaired. The scan chains are not stitched, so the 15,361 scan inputs are
open and the shift mode was not timed in the flow.
