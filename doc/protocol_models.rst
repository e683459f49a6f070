Protocol models
===============

The delta ordering, credit and overflow rules of the bridge are checked in
two Murphi models before the queue's RTL is written. The message model
covers the handshakes between the engines, the bridge, the quadrant
sequencer and the gate array, with core resets at any time. The queue model
runs the event queue cycle by cycle with its tables, stalls and bypasses.
Both are built with rumur and run by ``make model`` (or
``model/protocol/run.sh``), outside CI.

Each model holds its broken variants as constants at the top of the file,
all false by default. ``run.sh`` runs the model as specified, which must
pass, and then every variant, which must fail with its own message. A run
past five minutes fails.


Message model
-------------

``model/protocol/messages.m`` is asynchronous. Every handshake, credit and
wire transfer is one atomic rule, and the components interleave freely.

.. list-table::
   :header-rows: 1

   * - Component
     - State kept
     - Messages
   * - Engines
     - words offered this delta, finished flag
     - word on ``word_in0``/``word_in1`` (valid held until taken), reassembled word taken
   * - Sequencer
     - ready, granting or waiting, delta, ``seq_sent``
     - grant, done handshake, ``seq_sent`` level, ``seq_idle`` read as bridge idle
   * - Bridge
     - reset, sweep or active, open grant, sampled ``seq_sent``, lane FIFOs,
       expander groups, outstanding count, inbound buffer, egress count
     - bit event groups out, outbound credits in, returning bit events in,
       inbound credits out (four after the sweep, then one per entry)
   * - Gate array
     - outbound buffer, inbound credits, returns still to send
     - bit events in, credits back, returning bit events after done

A message that the receiving state does not expect stops the check: a grant
while a grant is open, a done that is not for the open delta, an outbound
credit with nothing outstanding, a bit event beyond the gate array's buffer,
a returning event beyond the inbound buffer, and inbound credits above its
depth.

Size: two engines and word ports, two nets in two lanes, one gate-side port
with a credit limit of 2, words of one or two bit events, two words and up
to two returning events a delta, deltas modulo 4, an inbound buffer of 4.
Two words of up to two bits against a limit of 2 is the smallest case in
which a group waits for credit while another is outstanding.

Checks:

- The gate array receives every bit event of every word exactly once, per
  net in the order the bridge took the words, and bits of one word lowest
  first. Each word gets a sequence number per net when it is taken.
- A done handshake finds no word of that delta in a lane, an expander group
  or at a word port.
- Outbound credits never let the bridge exceed the limit, and outstanding
  events equal the gate array's buffer plus credits on the wire. Inbound
  credits, buffer entries and returning events in flight add up to 4.
- From every state, with no further reset, the sequencer returns to ready
  and every word taken reaches the gate array (rumur ``liveness``, which is
  a path to the property from every state, so the environment is taken to
  be fair).
- After a core reset the same properties hold. Words taken before the reset
  are lost with it, so the checker restarts its expected sequence numbers.

Result: 2,733,824 states, no error, about 30 s on four threads.

The model leaves out the window and late events (the queue model covers
them), the cycle timing of ``seq_sent`` and the grant, the credit limit
register and its changes, drops, more than one gate-side port, the
reassembler's runs (folded into a count of returned words) and the two-flop
reset synchronizers. A core reset reaches the bridge, the gate array's side
of the ports and the sequencer in one step, since the 128-cycle sweep is far
longer than any skew between their synchronizers.


Queue model
-----------

``model/protocol/queue.m`` is synchronous. One rule is one core cycle, with
the inputs of that cycle as rule parameters: an offer on each word port, a
pop enable for each lane (the expander's ``lane_ready`` and the base
revision's whole-queue stall), and one sequencer action (grant, ``seq_sent``
rising, or ``seq_done_ready``). Every decision reads the registers at the
start of the cycle and every table is written at its end, as in the
specification:

- ingress head and skid entry per port, registered ready, and the order rule
  between the ports;
- four buckets a lane, each with a two-entry FIFO and an overflow region
  with read and write pointers;
- FIFO room from the count at the start of the cycle plus earlier writes of
  the cycle, never a pop of the same cycle;
- one spill a cycle, taken by the first port;
- one refill a cycle for the base bucket, round robin over lanes, issued only
  when the FIFO holds fewer than two, landing a cycle later and counted in
  the region until it lands;
- the select loop on the base bucket, popping every ready lane;
- late events into the base bucket, beyond-window events waiting at their
  port;
- done from ``seq_sent`` registered after the grant and an empty base bucket
  and ingress, and the window moving only with the done handshake, after the
  cycle's writes used the old base.

Data and order are checked with two watched events, A and B, on one net.
Since the queue never looks at a value, the payload is one of three symbols
(plain, A, B) and the checker may choose any two events it likes. Every
event is therefore checked for loss, duplication and reordering.

Size against the real queue:

.. list-table::
   :header-rows: 1

   * - Parameter
     - Model
     - Design
   * - Lanes
     - 2
     - 8
   * - Word ports
     - 2
     - 2
   * - Buckets
     - 4
     - 4
   * - FIFO depth
     - 2
     - 2
   * - Region rows
     - 2
     - 4
   * - Events held at once
     - 4
     - 2 x 2 + LANES x 4 x 6
   * - Delta stamps offered
     - late, window base, base + 1, base + 4
     - any

Two rows are enough for the region because its logic only compares the
count with empty and full and wraps its pointers. Two rows reach every one of
those cases, including a spill and a refill of one region in one cycle.
Lanes share only the spill slot, the refill turn and the stall, and two
lanes reach each of those conflicts. Lane 1 is offered stamps at the base
and beyond the window only, to keep the run short.

Checks:

- A watched event is held in exactly one place until it is popped.
- A is popped before B when both are on one net and B has the same or a
  later stamp, which covers order per lane and bucket and order across the
  ports.
- The done handshake finds the base bucket empty (FIFOs, regions and the
  refill in flight).
- From every reachable state, with no new events, every lane ready and a
  prompt sequencer, everything held leaves and the grant closes within 40
  cycles. This is the deadlock check. It runs as one rule, so it adds only
  the drained states.

Result: 389,811 states, no error, about 80 s on four threads.

The engines may break the ``seq_sent`` promise and send events stamped at
or before the granted delta after it, to exercise late events. Apart from
that, each port keeps its stamps non-decreasing while it holds events.

The model leaves out:

- a fifth held event, so an event does not wait at its port because its
  FIFO and region are both full. One run with ``HELD_LIMIT`` at 5 reached
  that case and passed (1,992,509 states, 428 s on four threads on a loaded
  machine), which is over the time limit, so ``run.sh`` keeps 4 and the
  ``overflow`` testbench run covers the case;
- the expander, crossbar and credits behind ``lane_ready`` and the stall,
  which are free inputs here;
- drops, the net base check and lane enables;
- resets (the message model covers them).

Stepping B's skip rule changes only which lanes pop in a cycle. The model
already takes each lane's pop as a choice of its own in every cycle, so a
lane that is skipped beside lanes that pop, for any number of cycles, is
within the states it checks, and we did not extend it. The drain check
gives every lane a pop in every cycle. Under stepping B that holds once the
gate array returns the credits of the skipped lane's port, which is the same
duty of the gate array as in the base revision. ``make model`` on the
stepping B specification gave the same results as before (queue: 389,811
states, no error, 67 s on four threads; every broken variant fails).

Two reductions do not change behaviour. The tables are stored relative to
the window base and rotate at the done handshake, and an empty region
restarts its pointers at row 0.


Findings
--------

The queue model found three faults in the rules as written in the
specification. The design as modelled carries the fixes below, and the
written rules remain as variants that fail.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing sequence
     - Fix in the model
     - Variant
   * - Order between the ports, head from the skid entry
     - Two same-net events wait in both heads, then port 1 takes A into its
       skid entry and port 0 takes B a cycle later. Both move to the heads in
       one cycle, both count as new, and B is stored before A.
     - Every entry of port 0 counts the port 1 entries taken before it and
       still held (2 bits). Port 1 is first when the port 0 head counts one.
       Taken in one cycle, port 0 is first.
     - ``AGE_AS_WRITTEN``
   * - Order between the ports, older event in a skid entry
     - Port 0 holds M (lane 1) waiting at its head and A (net N) in its skid
       entry, port 1 takes B (net N) in the same cycle as A. When M and B are
       stored together, A follows a cycle later, after B.
     - A head is not stored while an event taken before it and still held at
       the other port, head or skid entry, goes to the same lane and bucket.
     - ``AGE_AS_WRITTEN``
   * - "Same bucket" read as ``delta[1:0]``
     - Port 0 holds N stamped G + 4 beyond the window, port 1 takes a lane 0
       event stamped G in the same cycle. Both carry bucket index G[1:0], so
       the second waits behind the first, and done(G) never comes.
     - The bucket is the one the event is written into. An event beyond the
       window targets none and blocks nothing.
     - ``SAME_BUCKET_BY_INDEX``
   * - Late event while done is pending
     - ``seq_done_valid`` is high for G and ``seq_done_ready`` low. An engine
       sends an event stamped G. It is stored in bucket G, the handshake moves
       the window, and the event waits in the bucket that now belongs to
       G + 4.
     - While ``seq_done_valid`` is high, an event stamped at or before the
       granted delta is counted as late and written into the bucket of the
       granted delta plus one.
     - ``LATE_INTO_DONE_BUCKET``

The message model found no fault in the credit, reset, sweep and
``seq_sent`` rules. It did show two duties of the neighbours that the
specification should state:

- The gate array must take outbound bit events and return their credits as
  they arrive, not at the end of the delta. A delta can carry more bit events
  for one port than its credit limit, so holding credits until done
  deadlocks (variant ``GATE_CREDITS_AFTER_DONE``).
- The link reset must clear the gate array's outbound buffer, its credits in
  flight and its inbound credits together with the bridge. Either one left
  standing breaks the credit balance at once (``GATE_KEEPS_OUTBOUND``,
  ``GATE_KEEPS_INBOUND``).

The concrete stimulus for each queue case is in
``tests/cases/protocol_counterexamples.txt``.


Broken variants
---------------

.. list-table::
   :header-rows: 1

   * - Model
     - Variant
     - Check that fails
   * - messages
     - ``STEER_BY_PORT`` (words go to the lane of their port)
     - per-net order at the gate array
   * - messages
     - ``SENT_NOT_RESAMPLED`` (``seq_sent`` of the last delta counts again)
     - done with an event of the delta still at a word port
   * - messages
     - ``GATE_KEEPS_OUTBOUND``
     - outbound credit balance
   * - messages
     - ``GATE_KEEPS_INBOUND``
     - inbound credit balance
   * - messages
     - ``GATE_CREDITS_AFTER_DONE``
     - progress (liveness)
   * - queue
     - ``AGE_AS_WRITTEN``
     - order across the ports
   * - queue
     - ``PORT0_ALWAYS_FIRST``
     - order across the ports
   * - queue
     - ``SAME_BUCKET_BY_INDEX``
     - deadlock (drain)
   * - queue
     - ``LATE_INTO_DONE_BUCKET``
     - done with an event in its bucket
   * - queue
     - ``REFILL_IGNORES_ROOM`` (refill into a full FIFO)
     - data (a watched event is lost)


Decisions
---------

- A late event while done is pending goes to the next bucket rather than
  waiting at its port. Waiting would let a later event of the same net, sent
  to the next delta on the other port, be stored first.
- The order count sits on port 0 entries only. Two bits for each of the two
  entries give the full order of the four held events.
- Liveness is checked from states that take no further reset, because a
  reset always brings the sequencer back to granting.
- The queue model's deadlock check uses a fixed drain rather than rumur's
  ``liveness``, whose proof did not finish within the time limit at this
  size.
