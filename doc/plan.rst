============================
Canvasback-MLB specification
============================

Canvasback-MLB is the bridge between the RTL operator engines of one
evaluation quadrant and the gate array. It turns each word event from the
engines into bit events for the gate array, and it turns the bit events that
come back into word events for the engines. The chip carries four copies, one
a quadrant. We harden one copy flat in ASAP7, with the core clock at 900 ps at
SS (0.63 V, 100 C). It has five lanes and 16 SRAM macros, which came nearest
the planned 80,000 placed cells (see Sizes and margins).

This document is the source of the rules that the RTL, the reference model and
the testbench are held to. What is seen at each port and register, and the
outcome wherever two requests meet, is given in *Canvasback-MLB ports and
registers*. The architecture review and its follow-up are kept in
*Canvasback-MLB design review*, and what the chip team needs to place the
block is in *Canvasback-MLB integration notes*.


Names
=====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Top module
     - ``mlb``
   * - Sign-off configurations
     - ``mlb`` (base revision), ``mlb_b`` (stepping B), ``mlb_fast`` (1.25 GHz grade),
       ``mlb_fast_m1`` (metal revision of the grade)
   * - Modes
     - ``func``, ``shift``
   * - Clocks
     - ``core_clk`` (0.9 ns), ``reg_clk`` (8 ns, asynchronous to core_clk),
       both 10 ns in shift mode
   * - Resets
     - ``core_rst_n``, ``reg_rst_n``, active low
   * - Sizing parameter
     - ``LANES``, 5 (usable from 5 to 8)
   * - Fixed sizes
     - 8 gate-side ports, 2 word ports, 4 delta buckets, 2-entry bucket FIFO,
       4-row overflow region, 128 slots a lane, 3-entry mask FIFO, 4-entry
       egress FIFO, 4-entry inbound buffer
   * - Port prefixes
     - ``word_`` (west), ``gate_`` (east), ``reg_`` and ``seq_`` (north),
       ``scan_``
   * - Macros
     - ``fakeregfile_128x64`` (two-port, 8.36 x 33.6 um),
       ``fakeram7_128x64`` (single-port, 16.72 x 21.6 um)
   * - Wrappers
     - ``mlb_ram_2p``, ``mlb_ram_1p``, ``mlb_clock_gate``, ``mlb_sync``

Only the wrappers name a kit cell or macro. The port list is the same for
every value of LANES.

In this document "cycle t" is the time between core_clk edges t and t+1. A
register written "at the end of cycle t" shows its new value in cycle t+1.

Every round-robin pointer resets so that its first search starts at the
lowest index: port 0 for a lane's steering, lane 0 for a gate-side port and
for the refill, and the lowest lane of each word output port (lane 0 for
word_out0, lane 1 for word_out1).


Formats
=======

Net ID (24 bits)
  Bits [3:0] are the lane, bits [10:4] the slot (0 to 127) and bits [23:11]
  the net base. Each bridge owns one contiguous range of boundary nets, so the
  net base of every event must equal the NET_BASE register.

Boundary map entry (64 bits, one a slot and lane)
  Bits [23:0] are the gate net base, [29:24] the width minus one, [32:30] the
  destination gate-side port and [33] the valid bit. Bits [63:34] are
  reserved and must be zero.

Outbound bit event (25 bits)
  Bit 24 is the value and bits [23:0] the gate net, which is the entry's gate
  net base plus the bit index, modulo 2^24.

Returning bit event (25 bits)
  Bit 24 is the value and bits [23:0] the return tag: [5:0] bit index,
  [12:6] slot, [16:13] lane, [18:17] the low two bits of the delta that the
  gate array evaluated, and [23:19] zero.

Reassembled word event
  The net ID is {RETURN_BASE, slot, lane}. The delta stamp is the evaluated
  delta plus one. The bridge rebuilds the evaluated delta from the two tag
  bits against the last granted delta G as
  ``G - ((G[1:0] - tag[18:17]) mod 4)``.

Delta stamps are compared modulo 2^16. "Delta d is at or before delta g" means
``(g - d) mod 2^16 < 2^15``.

An event is dropped and counted when its lane is at or above LANES, its net
base differs from NET_BASE, its lane is disabled, its map entry is not valid or
has a nonzero reserved field, or (on return) its tag has a lane at or above
LANES or nonzero bits [23:19]. The counters are listed in *Canvasback-MLB
ports and registers*, section Registers.


Data flow
=========

The outbound path runs from a word port register through ingress, the event
queue, a lane expander and the crossbar to a gate-side port register. The
return path runs from a gate-side inbound buffer through return steering, a
lane reassembler and egress to a word port register.

.. list-table:: Outbound stages without contention
   :header-rows: 1
   :widths: 10 20 70

   * - Cycle
     - Unit
     - Work
   * - 0
     - ingress
     - The word port handshake completes and the event is registered in the
       port's head register.
   * - 1
     - queue
     - Lane decode, drop checks, window check and the write into the lane's
       bucket.
   * - 2
     - queue
     - The select loop chooses the bucket and pops one entry in each ready
       lane.
   * - 3
     - expander
     - Value store and boundary map read.
   * - 4
     - expander
     - Compare, changed-bit mask and value store write.
   * - 5
     - expander
     - The four lowest changed bits become the lane's group.
   * - 6
     - crossbar
     - Port grant, gate net addition and the gate-side output register.
   * - 7
     - port
     - The first bit event is valid at the gate-side port.

A returning bit event that arrives in cycle 0 is buffered at the end of cycle
0, steered in cycle 1, reads the shadow in cycle 2 and merges in cycle 3. A run
of one event ends in cycle 4, the egress port register takes the word in cycle
5, and, if the run changed its word, the word event is valid at its word port
in cycle 6.


Ingress
=======

``mlb_ingress`` registers both word ports. Each port n has a head register, a
skid register and a registered ready.

* word_in{n}_ready in cycle t+1 is high when, in cycle t+1, the bridge is active
  (see Resets and the sweep), a window base has been set by a grant, and the
  skid register is empty. The event is accepted in a cycle with valid and
  ready high.
* In every cycle the head, if valid, is offered to the queue, which answers
  taken or not.
* If the head is empty or taken, the head is loaded at the end of the cycle
  from the skid register if it is valid, else from the event accepted in this
  cycle, and the skid register empties.
* If the head is not taken, it stays, and an event accepted in this cycle goes
  into the skid register. Ready then falls in the next cycle.

Each engine sends the events of one port in non-decreasing delta order.

Checks on the head
------------------

The queue checks an offered head in the head's cycle, in this order.

#. Drop. The lane is at or above LANES, bits [23:11] differ from NET_BASE, or
   the lane's bit in CONTROL.lane_enable is 0. The head is taken, nothing is
   stored and DROP_WORD counts it. A dropped head is always taken.
#. Window. With base the window base and ``off = (delta - base) mod 2^16``:

   * ``off < 4``: the target is bucket delta[1:0].
   * ``off >= 2^15`` (stamped before the base): the event is late. The target
     is bucket base[1:0], the oldest open bucket, and LATE_WORD counts the
     event when it is taken.
   * ``4 <= off < 2^15``: the event is beyond the window. It has no target and
     waits in its head.
   * While seq_done_valid is high, a head with ``off = 0`` or a late head is
     late against the delta after the granted one. Its target is bucket
     (granted+1)[1:0], and LATE_WORD counts it when it is taken. Such an event
     breaks the engines' seq_sent promise. Storing it at once keeps it out of a
     bucket that is about to take the stamp base+4, and keeps it ahead of any
     later event of the same net on the other port, which waiting at the port
     would not.
#. Storage in the target lane and bucket, by the rules of the next section.

Order between the ports
-----------------------

Two events are ordered by the cycle in which their handshakes completed. Of
two events accepted in the same cycle, the one on port 0 counts as older. The
ingress keeps this order for the up to four events it holds, however long they
wait.

* The queue serves the older head first in every choice it makes in a cycle:
  the order of two writes into one FIFO, and the single spill.
* An event is not taken while the other port holds an older event, in its head
  or its skid register, that has a target in the same lane and bucket and is
  not stored in this cycle. An event that the drop check drops, judged with
  this cycle's NET_BASE and CONTROL, has no target.
* An event without a target (beyond the window) holds back nothing, because
  it can land in that bucket only after the bucket has been reported done.

One way to keep the order is a count on each port 0 entry of the port 1
entries accepted before it, decremented whenever port 1's head is taken. Port
1's head is then the older one exactly when port 0's head has a nonzero count.


Event queue
===========

``mlb_queue`` holds word events as {slot, value} in four delta buckets,
addressed by delta[1:0], over the window of four deltas that starts at the
window base. Each lane has a two-entry flop FIFO in each bucket. Behind each
FIFO the overflow macro gives the same lane and bucket a region of four rows,
at row address {lane[2:0], bucket[1:0], row[1:0]}. The value goes in the row
and the slot goes in a 128 x 7 flop side array at the same index. With LANES
below 8 the rows of the missing lanes are unused.

Store (cycle 1)
---------------

The older head is placed first, then the other one.

* The event goes into the FIFO when the region holds no row, no refill for
  this lane and bucket is in flight, and the FIFO has room. Room is the count
  at the start of the cycle plus the writes already made in this cycle. A pop
  in the same cycle does not make room.
* Otherwise it spills into the region when the region holds fewer than four
  rows and this cycle's spill is unused. The count of rows includes a row whose
  refill is in flight. The macro takes one spill a cycle, so when both heads
  must spill, the older one spills and the other waits in its head.
* Otherwise the event is not taken and waits at its port.

Every FIFO and region update takes effect at the end of the cycle. Since an
event goes to the region whenever the region is in use, each lane and bucket
keeps arrival order, and no lane waits behind another.

Select loop (cycle 2)
---------------------

A bucket is eligible when a grant is open and the bucket's delta (base plus
its offset from base[1:0]) is at or before the granted delta. It is occupied
when some lane has an entry in its FIFO or region, or a refill in flight. The
loop takes the occupied eligible bucket with the smallest offset from the base.
While a grant is open the base equals the granted delta, so in practice only
the base bucket is eligible.

In the selected bucket every lane pops its FIFO head when the FIFO holds an
entry and the lane is ready (see Expander). In the base revision no lane pops
in a cycle that follows a crossbar block (see Crossbar). The popped {slot,
value} goes to the lane's expander at the end of the cycle, and the counts
update then. This loop (occupancy, select, pop and count update) stays one
cycle and has no flop inside it.

Refill
------

While a grant is open the issuing bucket is base[1:0]. At most one refill is
issued a cycle, in round-robin order over the lanes starting after the lane
last refilled, among the lanes whose region in that bucket holds a row, has no
refill in flight, and whose FIFO holds fewer than two entries at the start of
the cycle.

* Issue in cycle t: the macro reads row {lane, bucket, read pointer}, and the
  read pointer advances at the end of t.
* In cycle t+1 the row and its side-array slot are written into the FIFO. The
  FIFO count rises and the region count falls at the end of t+1, together with
  any pop. The refilled entry counts toward room in t+1, and a pop in t+1 takes
  from the entries already there.
* A spill and a refill can happen in the same cycle, because they use
  different rows.

Sequencer handshake and the window
----------------------------------

The bridge holds grant_open, granted (16 bits), base (16 bits), have_base,
done_valid and sent_q (seq_sent registered every cycle). All reset to 0.

* seq_grant_ready is a register loaded from the next state: high in cycle
  t+1 when the bridge will be active and no grant will be open in t+1. It is
  therefore low in the cycle after a grant handshake, and high in the cycle
  after a done handshake.
* Grant handshake in cycle t: at the end of t, grant_open and have_base are set
  and granted takes seq_grant_delta. Only the first grant after a core reset
  sets the base. After it the sequencer grants consecutive deltas (G+1 after
  done(G)), so every later grant carries the base already. The bridge does not
  check this, and keeping the base out of the grant keeps the grant pin off
  the window paths.
* done_valid is set at the end of cycle t when a grant is open, done_valid is
  low, t is not the cycle right after the grant handshake, sent_q is high, and
  nothing of the granted delta is left:

  - no event stamped at or before the granted delta in a head or skid
    register,
  - no entry, row or refill in flight in bucket granted[1:0] of any lane,
  - every lane's expander empty (pop register, read stage, mask FIFO and group
    register),
  - every crossbar output register empty (no gate_out valid bit in cycle t).

  seq_done_valid is done_valid, and seq_done_delta is granted.
* Done handshake in cycle t: at the end of t, done_valid and grant_open clear
  and base becomes granted+1. A bucket write in cycle t still uses the old
  base.
* seq_sent is a level from the sequencer. High means that the engines have
  completed every word handshake stamped at or before the last granted delta.
  The sequencer drives it low no later than the cycle of each grant handshake
  and raises it only after the engines have finished that delta. The cycle
  right after the grant is excluded from done, so that the sent_q it uses is
  always a sample taken after the grant.
* seq_idle is a register. It is high in cycle t+1 when in cycle t the bridge
  is active and nothing at or before the granted delta is held on either path:

  - no event in a head or skid register stamped at or before the granted
    delta, where a late event counts as an event of the window base and an
    event held before any grant counts,
  - no queue entry in a bucket whose delta is at or before the granted delta,
  - every expander, crossbar output register, inbound buffer, return
    steering stage, reassembler stage and open run empty,
  - every egress FIFO and word output register empty.

  Events held for deltas later than the granted one are ignored, so that the
  sequencer can grant the next delta while they wait. The sequencer grants the
  next delta only when every bridge shows seq_idle and the gate array has
  drained.

The window base moves only with the done handshake. A word event stamped at or
before a delta already reported done is late and joins the oldest open bucket.


Expander
========

``mlb_expander`` (one a lane) has the stages P (popped register), R (read
stage), the compare in cycle 4, the mask FIFO F (three entries) and the
emitter, which loads the group register Gr. It owns the lane's value store
(two-port), boundary map (single-port) and ``fresh_out`` bits.

Cycle 3 (P valid)
  The value store is read at P.slot, and the map is read at P.slot. At the end
  of the cycle R takes P's slot and new value. The macros hold the read words
  in cycle 4.

Cycle 4 (compare)
  The old value is the forwarded word when the forward register is valid for
  R.slot, else the value store's read data. The map entry is decoded into
  base, width, port, valid and reserved fields.

  * An invalid entry or a nonzero reserved field drops the event. DROP_MAP
    counts it, the value store is not written, and fresh_out is unchanged.
  * Otherwise wmask covers bits [width-1:0]. The mask is wmask when the slot's
    fresh_out bit is set, else ``(old ^ new) & wmask``. The new value is
    written to the value store at R.slot in this cycle, the forward register
    takes {slot, new value} for the next cycle, and fresh_out clears. A
    nonzero mask is pushed into F with the new value, gate net base and port
    at the end of the cycle. A word with no changed bit takes no entry and no
    output cycle.

  The forward register is valid only in the cycle after a write, because a
  read in the cycle of a write to the same row returns the old word.

Cycle 5 (emitter)
  When Gr is empty or the crossbar grants it in this cycle, the emitter takes
  the four lowest set bits of F's head mask into Gr as four slots, lowest bit
  in slot 0. Each slot holds the bit index, the new value at that index and a
  valid bit. Unused slots hold zeros. Gr also holds the gate net base and the
  port. The taken bits are cleared from the mask, and F pops when the mask
  becomes zero. An entry pushed at the end of cycle 4 into an empty F is the
  head in cycle 5.

Lane ready
  A lane is ready in cycle t when P, R and F together hold at most two words at
  the start of the cycle. So at most three words lie between the pop and the
  emitter, and F never overflows.

Map port
  The map is read in cycle t exactly when P is valid in t. A register access
  to the map of a lane (read or write) takes the first cycle after its first
  BUSY cycle in which P is not valid in that lane. A map read returns its
  data in the next cycle. An event whose map read comes before the register
  write uses the old entry, and every later event uses the new one.

Each lane's group travels east as the gate net base, four 6-bit indices, four
values, four valid bits, the port and a group valid (60 wires). The gate net
additions happen in the crossbar after the port's multiplexer.


Crossbar
========

``mlb_crossbar`` takes each lane's group to its destination port. Each port p
keeps outstanding[p] (events sent and not yet credited), a round-robin pointer,
its output register and credit_q[p], which registers gate_out{p}_credit every
cycle.

* Free credit is ``limit[p] - outstanding[p]`` from the registers, or zero when
  a lowered limit makes it negative. The limit is the CREDIT_LIMIT field, 16 to
  63.
* Grant (cycle 6). Among the lanes whose group is valid, names port p and has
  at most free[p] valid slots, the port grants one, in round-robin order
  starting after the lane it granted last.
* At the end of the grant cycle the output register takes the group. Slot j
  of the group goes to slot j of the port as {value, gate net base + index}
  with its valid bit. An unused slot has index 0 and value 0, so it carries
  {0, gate net base}. With no grant the whole register clears, except that
  its data part has no reset: in the cycle after the first cycle of a core
  reset it can still hold a group granted in that cycle, with every valid bit
  low. The counter updates as ``outstanding + granted count - credit_q`` and
  stops at zero if more credits return than are outstanding. The pointer
  takes the granted lane.
* Credits arriving on gate_out{p}_credit in cycle t are registered at the end of
  t and subtracted at the end of t+1. A credit arriving in a grant cycle does
  not help that grant.
* Outstanding counts from zero after a core reset. A new limit takes effect in
  the cycle after the register write and leaves outstanding as it is.

Stall and stepping B state
--------------------------

blocked_q is one flop. At the end of cycle t it is set when some lane's group
is valid, not granted, and holds more valid slots than its port's free credit
in t. The queue pops nothing in the cycle after. Contention without lack of
credit is not a block. The base RTL also registers each port's free credit
for the next cycle, but nothing reads that register, so synthesis removes it
and stepping B brings its own (see Stepping B).


Return path
===========

Inbound buffers
---------------

``mlb_return`` holds four entries for each gate-side inbound port.

* An event on gate_in{p}_valid and gate_in{p}_event is written into the buffer at
  the end of the cycle in which it arrives. While the bridge is not active the
  input is ignored. If the buffer is full the event is dropped and counted in
  DROP_RETURN. That happens only when the gate array exceeds its credits.
* A head whose lane is at or above LANES, or whose tag bits [23:19] are not
  zero, leaves the buffer in its cycle and is counted in DROP_RETURN.
* Steering (cycle t): each lane picks, in round-robin order over the ports
  starting after the port it took last, one port whose head targets the lane,
  when the lane's reassembler is ready. The head leaves at the end of t and
  enters the lane's input stage.
* The buffer's fill is judged at the start of the cycle, so an event that
  arrives at a full buffer is dropped even when the head leaves in that cycle.
* Each port keeps a count of the credits it owes. The count starts at four
  after a core reset and rises by one for each head that leaves, dropped heads
  included. gate_in{p}_credit is a register. It is high in cycle t+1 when the
  count, with a head leaving in t added, is nonzero in cycle t and the bridge
  is active with a window base set by a grant in t+1. Each such cycle pays one
  credit.

Inbound credits start at zero in the gate array after a core reset. The four
initial credits wait for the first grant, because a return that arrived
earlier would be stamped against a granted delta that is not yet valid. For a
first grant handshake in cycle g they show in cycles g+1 to g+4, and a head
that leaves meanwhile is paid after them.

Reassembler
-----------

``mlb_reassembler`` (one a lane) has the input stage I, the merge stage M and
the run register, and owns the lane's shadow (two-port) and ``fresh_ret``
bits.

* In I's cycle the shadow is read at I.slot, and M takes I at the end.
* In M's cycle the start word is the run word when the open run is for M.slot
  (it ends in this cycle because the delta bits changed), else the last
  written word when the last written slot equals M.slot, else the shadow's
  read data. The last written slot and word are a register set by every shadow
  write except the sweep's and cleared by a core reset, because a read in the
  cycle of a write to the same row returns the old word (slot A, then B, then
  A again).
* If a run is open for M's slot and M's two delta bits, the bit is merged into
  the run word. Otherwise any open run ends, and a new run opens with the
  start word (as its original) and the start word with the bit set (as its
  word).
* In a cycle with no event in M, an open run ends.
* The merge of back-to-back events on one slot stays one cycle, with no flop
  inside the loop.

When a run ends in cycle t, the shadow is written with the run word in t, and
the last written register takes {slot, word}. A word event is pushed into the
lane's egress FIFO at the end of t when the run word differs from its original
or the slot's fresh_ret bit is set, and fresh_ret clears. The event carries
net {RETURN_BASE, slot, lane}, the run word, and the rebuilt evaluated delta
plus one, with the granted delta as the register holds it in t (kept after its
done).

A reassembler is ready in cycle t when its egress FIFO count plus the valid I,
M and run registers is at most three.

Egress
------

``mlb_egress`` has a four-entry FIFO for each lane. word_out0 takes the even
lanes and word_out1 the odd lanes, so two word events of one net never pass
each other. Each port's output register loads, when it is empty or its word is
accepted in this cycle, the head of the next lane in round-robin order after
the lane it took last, and that head pops at the end of the cycle. When no
head is picked the register clears, so net, value and delta are zero while
valid is low. Valid never falls without a handshake.


Register port
=============

``mlb_regs`` takes four-phase requests on reg_clk and carries them to core_clk.
Only the front end and its synchronizers run on reg_clk. Every register of the
map lives on core_clk.

Front end (reg_clk)
  States IDLE, WAIT, ACKED and DROP. The held address, write data and write
  bit, and reg_rdata, are never reset.

  * IDLE: on reg_req with the synchronized busy low, capture the request into
    the held registers, raise the request to the core side, go to WAIT.
  * WAIT: on the synchronized acknowledge, copy the core's read data into
    reg_rdata, raise reg_ack, go to ACKED.
  * ACKED: on reg_req low, drop the request, go to DROP.
  * DROP: on the synchronized acknowledge low, drop reg_ack, go to IDLE.

  The acknowledge synchronizer resets to 0 and the busy synchronizer resets to
  1. A register reset returns the front end to IDLE with the request and
  reg_ack low.

Core side (core_clk)
  States IDLE, BUSY and ACK. busy is a register, high whenever the state is
  not IDLE, and it falls no earlier than the acknowledge.

  * IDLE: when the synchronized request is high and the bridge is active, copy
    the held fields, go to BUSY.
  * BUSY: a plain register is written at the end of this cycle, or read into
    the read hold register, and the state goes to ACK with the acknowledge
    high. A write loads 0 into the read hold register. A map access waits for
    its lane's map port, which it can take from the cycle after its first
    BUSY cycle (see Expander). A map read fills the read hold
    register in the cycle after its port cycle and acknowledges then. A
    MAP_LOW write, and a MAP_HIGH write with nothing staged, need no map port
    and complete in BUSY.
  * ACK: when the synchronized request is low, drop the acknowledge, go to
    IDLE.

  A core reset keeps the ACK state: with the synchronized request still high
  the core side stays in ACK with acknowledge and busy high, and leaves for
  IDLE when the request falls, as usual. From any other state (IDLE, BUSY, or
  waiting for a map port) a core reset returns it to IDLE with acknowledge and
  busy low and abandons the access. The request synchronizer is not cleared by
  the core reset, and the front end still holds the request, so the core side
  takes an abandoned access again once the bridge is active. The outcome
  therefore depends on core_clk state alone: an acknowledged access completes
  (a write it made is then undone by the reset values), and any other access
  is performed again from the start after the sweep. A repeated MAP_HIGH write
  finds nothing staged and is ignored.

Crossing
  Each level crosses through one ``mlb_sync`` (two flops). The address, data
  and read data cross as held words, sampled at least two cycles after the
  level that announces them, with a maximum delay of one core period (0.9 ns)
  and no hold check. The busy level, reset to 1 in the register domain, keeps
  the front end from starting a request until the core side has finished any
  access that a register reset caught.

Map writes
  A map entry takes two writes. A MAP_LOW write stages 32 bits in the single
  staging word and sets the staged flag. A MAP_HIGH write commits {write data,
  staged word} to the entry that it addresses when the flag is set, and is
  ignored otherwise. A core reset clears the flag, and a commit leaves it set.
  A map access to a lane at or above LANES is unmapped, so a MAP_LOW write
  there stages nothing.

Counters
  Each counter increment is registered before it is added, and DROP_WORD and
  LATE_WORD take one more register because the queue registers their pulses.
  The delay each counter shows is given in *Canvasback-MLB ports and
  registers*, section Registers.


Resets and the sweep
====================

Each reset pin is sampled by an ``mlb_sync`` in its own domain, with the pin on
the first flop's input and no reset on the synchronizer. The logic is in reset
while the synchronizer's output is low, and every register that needs a reset
takes it synchronously. The internal reset therefore follows the pin by two
clock edges at each change, and the clocks must run while a reset is applied.

core_rst_n is the quadrant's link reset. The gate array's side of the
gate-side ports and the sequencer's state for this bridge are reset with it.
After it, the gate array holds no inbound credit and has no outbound event
outstanding, and the sequencer grants its open delta again.

Sweep
  In the first cycle without core reset the sweep counter is 0. It counts to
  127, and in each of these 128 cycles every lane writes zero to its value
  store, shadow and map at the counter's address. The active flag rises in the
  cycle after the last sweep write. So every held value and shadow word starts
  at zero and every map entry at not valid.

While the bridge is not active
  word_in ready, seq_grant_ready, seq_done_valid, seq_idle, every
  gate_out{p}_valid and every gate_in{p}_credit are low, the gate_in and
  gate_out credit inputs are ignored, and the core side of the register port
  takes no new request. The word ports take nothing until the sweep has ended
  and a grant has set the window base. The two readies are registers that
  still hold their old value in the first cycle of the internal reset, so the
  top ANDs each with the inverted internal reset. They are then low in every
  cycle of the internal reset, the first included, and no handshake enters
  logic that is being reset.

First-use bits
  Each lane has fresh_out and fresh_ret, one bit a slot, all set by a core
  reset. The first outbound word on a slot sends every bit within its width.
  The first return run on a slot always emits a word event. Each bit clears at
  that first use. Without them, a gate net left at 1 before the reset could
  never be driven to 0, because the swept value already reads 0.

Register reset
  reg_rst_n resets only the front end's state, request, acknowledge and
  synchronizers. While it is applied the register port takes no request. The
  core side is not reset: it finishes any access in flight, sees the request
  low, drops its acknowledge and returns to IDLE. No register value changes.

What each reset alone does at the ports is tabled in *Canvasback-MLB ports and
registers*, section Resets.


Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Clock
     - func
     - shift
     - Drives
   * - core_clk
     - 0.9 ns
     - 10 ns
     - every register but the register port's front end, and the macros
   * - reg_clk
     - 8 ns
     - 10 ns
     - the register front end and its synchronizers

The clocks are asynchronous. Setup uncertainty is 25 ps and hold uncertainty 8
ps on every clock, with 5% OCV on cells and nets and 10% on the macros, whose
views are typical only. Setup is checked at SS and hold at SS and FF. Port
delays count from the mean clock arrival at the port registers, so the tree is
balanced across the east column's port flops and across the west port flops.

Each tree enters at the north edge. core_clk feeds one gate a lane and the free
loads (queue, crossbar, return steering, egress, register core side, the
first-use bits and every macro). The only timing exceptions are the crossing
bound above and the reset pins, which feed only their synchronizers and are
held to one core period with no hold check.

Clock gating
------------

Each lane has one ``mlb_clock_gate`` for its expander and reassembler
registers. The first-use bits, the macros and the sweep stay on the free clock.
The enable comes from registers only, never from the select loop or the
steering decision. It is high during core reset and while the bridge is not
active, and whenever one of the following holds at the start of the cycle: any
FIFO or region of the lane holds an entry or has a refill in flight, any of P,
R, F, Gr or the forward register is valid, an inbound buffer holds an event for
the lane, or any of I, M, the run or a due write-back is valid. Every register
behind the gate changes only in enabled cycles. scan_en drives the gate's test
enable, so the gate is open throughout shift.


Scan
====

Scan is full, with 16 chains of muxed-D flops (SDFH, whose QN output inverts
along the chain). The RTL leaves scan_in unread and ties scan_out to zero, and
the flow stitches the chains after global placement, once it has swapped in
the scan flops. After the clock tree it orders each chain again by clock leaf,
so that neighbours in a chain mostly share a leaf and their SI pins need no
hold buffers (runs 013 and 014). The platform's default don't-use list bars the SDF and ICG
cells, so the flow takes them off it. scan_en also enables every clock gate.
The shift mode holds scan_en at 1 with both clocks at 10 ns and 4 ns of input
and output delay on every port.

The 15,361 flops of the five-lane design form 15 chains of 1,018 core_clk
flops (scan_in[0] to [14]) and one chain of the 91 reg_clk flops of the
register front end (scan_in[15] to scan_out[15]). No chain mixes the two
clock domains, so no lockup latch is needed. The front end's two scan ports
are timed on reg_clk in both modes.


Sizes and margins
=================

The cell areas below are measured from synthesis. Figures that
rest on the macros' typical-only views (read data, setup and hold, power) are
estimates and carry a 10% derate in timing.

Lane count
----------

Trial synthesis of the whole RTL gave 114,723 cells at eight lanes, 88,628 at
six and 75,645 at five. Eight lanes placed at more than 120,000 cells, half
again the planned 80,000, so LANES is 5, which placed at 81,161 cells in run
006. The macro count follows as 3 x 5 + 1 = 16.

Core area
---------

The RTL is frozen at commit aba6c8a, and the outline was fixed from its
synthesized netlist with the scan flops swapped in, at the starting
utilization of 62% and a height 1.4 times the width. The cells take
11,714 um2 and the macros 4,896 um2:

* 11 two-port macros at 8.36 x 33.6 um: 3,090 um2,
* 5 single-port macros at 16.72 x 21.6 um: 1,806 um2.

So the core needs (11,714 + 4,896) / 0.62 = 26,790 um2, and its width is
sqrt(26,790 / 1.4) = 138.3 um. On the row grid this gives 717 rows of 2,562
sites, a core of **138.348 x 193.59 um** (ratio 1.399) inside a die of
**142.668 x 197.91 um** with a 2.16 um margin. The floorplan stage now takes
this outline as fixed settings and stops if a netlist fills it to more than
one point away from 62%, so later runs and the stepping B ECO keep it. The die
area, 142.668 x 197.91 = 28,235.4 um2, is held as a sign-off goal of at most
28,236 um2 for both revisions.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 40 12 38

   * - Edge
     - Ports
     - Pins
     - Layer and use
   * - West
     - 2 x word_in (1 + 1 + 24 + 64 + 16) and 2 x word_out (the same)
     - 424
     - M4 at 0.048 um. Four groups of 14 um at mid-height hold 1,167 tracks,
       one pin in 2.75 tracks.
   * - East
     - 8 x (gate_out 4 + 100 + 3, gate_in 1 + 25 + 1)
     - 1,072
     - M4. Each port's eighth of the edge is 24.2 um, 503 tracks for 134
       pins, one pin in 3.8 tracks.
   * - North
     - reg 83, seq 38, clocks and resets 4, scan 33
     - 158
     - M5 at 0.048 um. 2,878 tracks on 138 um, 5.5% in use.

The register port counts reg_req, reg_write, reg_addr (16), reg_wdata (32),
reg_ack and reg_rdata (32). The sequencer counts seq_grant_valid,
seq_grant_delta (16), seq_grant_ready, seq_done_valid, seq_done_delta (16),
seq_done_ready, seq_sent and seq_idle. That is 1,654 signal pins. The supply
pins are the block's M9 straps (see Power).

Latency
-------

Registers close cycles 0 to 6 of the outbound table in Data flow, so the first
bit event's valid shows at the gate-side port in cycle 7. The requirement is at
most 8, which leaves one spare cycle. If the east crossing ever needs a second
cycle, the lane decode and bucket write move into the word port register's
cycle rather than adding a stage.

Timing budget at SS
-------------------

The budgets take a flop's clock-to-output as about 60 ps and its setup as
about 30 ps (SDFH, LVT, SS), and subtract the 25 ps setup uncertainty. The
macros' read data comes about 240 ps after the clock (218 ps typical plus the
10% derate), their setup and hold are about 55 ps, and each macro input carries
about five hold buffers (about 12 ps each at FF, about 20 ps each at SS).
The 5% OCV comes out of what is left, about 40 ps on a full-cycle path. The
rows that start or end at a macro rest on its typical-only view and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Path
     - Budget
     - Left for logic and wire
   * - word and seq inputs into the head and grant registers
     - 900 - 405 - 25 - 30
     - 440 ps
   * - word and seq outputs from their registers
     - 900 - 405 - 25 - 60
     - 410 ps
   * - gate-side inputs into the buffer, credit and port flops
     - 900 - 585 - 25
     - 290 ps, for the pin wire and setup only
   * - gate-side outputs from the port registers
     - 900 - 585 - 25
     - 290 ps, for clock-to-output and the pin wire only
   * - cycle 1: head to bucket write and ready
     - 900 - 25 - 60 - 30
     - 785 ps
   * - cycle 2: the select loop and the pop into P
     - 900 - 25 - 60 - 30
     - 785 ps
   * - cycle 3: P to the macro address
     - 900 - 25 - 60 - 55 - 100 (hold buffers)
     - 660 ps
   * - cycle 4: read data to the mask FIFO and the value store write
     - 900 - 25 - 240 - 30
     - 605 ps
   * - cycle 5: mask to the group register
     - 900 - 25 - 60 - 30
     - 785 ps
   * - cycle 6: group to the port register, with the 24-bit add
     - 900 - 25 - 60 - 30
     - 785 ps
   * - reassembler merge, from shadow read data to the run register
     - 900 - 25 - 240 - 30
     - 605 ps
   * - register crossing (held words)
     - set_max_delay 0.9 ns
     - 900 ps

The gate-side budgets are why every gate-side input goes straight into a flop
and every gate-side output comes straight from one, with those flops against
the pins. The two one-cycle loops are the known critical paths. To keep them
short the RTL holds the loop's far inputs (lane ready, blocked_q, each lane's
port and each port's free credit) in flops placed in the control cluster,
computed a cycle ahead from next-state values, so that the port traces stay
cycle-identical to the reference model. The queue's counts and select logic sit
in the cluster, and only the pop and the selected bucket travel to the bands,
where the P register takes the FIFO head. The reassembler's merge cells sit
between the shadow pair of their band. runs/ records each loop's slack and
placement before and after this restructuring.

Crossbar column
---------------

At mid-height, between ports 3 and 4, these wires cross the east column.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Bus
     - Wires
   * - 5 lane groups (each lane's group must reach all eight port multiplexers)
     - 5 x 60 = 300
   * - 8 inbound heads to every lane's steering (valid, lane, slot, index,
       value, delta bits)
     - 8 x 21 = 168
   * - 8 steering picks back to the ports (valid and port)
     - 8 x 4 = 32
   * - grants back to the lanes
     - 5
   * - credit limits from the north strip to ports 0 to 3
     - 4 x 6 = 24

That is about 530, and we plan for 600 to cover scan, reset and enable nets.
M5 at 0.048 um and M7 at 0.064 um give 20.8 + 15.6 = 36.5 vertical tracks per
um, so 600 wires need 16.4 um at full use. We keep 21 um of routing width
beyond the column's cells, which take 6.6 um as their share of the band width
by area (1,410 um2 in run 010). Over the resulting 27.6 um the two layers hold
about 1,000 tracks, of which the power straps take about a sixth, so the 600
wires fill about 70% of what is left.

Throughput
----------

The sustained workload offers a word on both ports every cycle, sends the
words to the lanes in turn with lane L's words on gate-side port L, and
returns credits at once.

* Both word ports accept a word every cycle, because each head is taken in its
  first cycle while its lane's FIFO has room, and ready stays high while the
  skid register is empty. That is 2 words a cycle.
* The words average 2 x LANES = 10 changed bits. A word that changes 4k bits
  takes exactly k emitter cycles, so the counts are multiples of four: port
  0's words change 8 bits and port 1's words change 12. With five lanes each
  lane receives these in turn, 2 and 3 cycles apart, which keeps its emitter
  busy every cycle at 4 bit events a cycle. The mask FIFO and the lane-ready
  rule keep the next word's mask ready, so no cycle is lost between words.
* A random changed-bit count with the same mean is a random walk at full load.
  It will in time fill the lane's six queue entries and stall a port, so the
  rate is exact only for a short repeating pattern.
* The gate side carries 8 ports x 4 = 32 events a cycle, against the 20 that
  five lanes send. 4 x LANES must stay within 32, which is why LANES stays at
  most 8.
* Each port grants its own lane every cycle. A group granted in cycle t is
  counted from t+1 until the credit returned in t+1 is subtracted at the end of
  t+2, so 8 of the 16 credits are outstanding and 8 are free. The minimum limit
  of 16 still sustains full rate if the gate array returns credits up to one
  cycle later.
* Every slot that the workload uses is written once before its measured
  window, so no first-use word (which sends its full width) falls inside it.

Two effects limit the rate outside one granted delta, and the workload is
built around both:

* Words queued before their grant. Words of a delta that arrive before it is
  granted fill each lane's FIFO in that bucket and then spill into its
  overflow region. While a region holds rows every store to that lane and
  bucket spills too, and the macro takes one spill a cycle, while the refill
  drains one row a cycle. The regions then never empty while the stream
  lasts, and the two word ports together fall to one word a cycle. The
  sustained workload therefore offers its stream only after the grant, and
  within one granted delta.
* A delta change. The gate ports are idle for about eight cycles between the
  last group of one delta and the first group of the next: done waits until
  the crossbar output registers are empty, seq_grant_ready rises in the cycle
  after the done handshake, and the new delta's first pop needs five cycles to
  reach the gate ports. The throughput figure holds only within one delta
  (*Canvasback-MLB design review*, row 26).

The requirement of four bit events a lane a cycle and two words a cycle is
therefore met only for a stream offered after its grant and inside one
delta, and missed for normal traffic, whose words for later deltas arrive
before their grant. The bench run queued_stream measures both effects.


Floorplan
=========

The core is 138.348 x 193.59 um (see Core area). Each lane gets an equal
share of the height below a 5.4 um register strip along the north edge,
(193.59 - 5.4) / 5 = 37.6 um. The lanes lie in horizontal bands of two lanes, 2, 2 and 1
from the south, so lanes 0 and 1 form the south band and lane 4 stands alone
at the top.

* Band. From west to east: the queue's bucket storage for the band's lanes,
  the boundary maps stacked, a 4 um channel for the map pins, lane a's value
  store facing east, the expanders, lane b's value store facing west, lane a's
  shadow facing east, the reassemblers with their egress FIFOs, lane b's
  shadow facing west, then the crossbar column. Lanes a and b of band k are
  lanes 2k and 2k+1.
* Lone lane. Lane 4 has no partner, so its shadow takes lane b's position,
  facing west. Its value store and shadow then face each other across its
  expander and reassembler.
* Mirrored pairs. Each pair of value stores and each pair of shadows is
  mirrored around the logic that reads them, so both macros of a pair face
  their logic and neither faces the back of the other. The macros' pins are on
  M4 along one long side, so a macro facing east is mirrored about its
  vertical axis.
* Control cluster. The queue's control (counts, select, refill, done, idle and
  the flops that feed the select loop) sits in one cluster at mid-height on the
  west side, with the overflow macro beside it and the ingress and word port
  registers west of it, against the word pins.
* Crossbar column. The crossbar, the credit counters and the return steering
  form a column along the east edge, with the port flops against the pins. The
  column keeps 21 um of routing width beyond its cells (see Crossbar column).
* Pins by edge. Word ports take the middle of the west edge, from south to
  north word_out0, word_in0, word_in1, word_out1, with the input ports nearest
  the queue. Gate-side port k takes the k-th eighth of the east edge from the
  south. The register port, the sequencer handshake, clocks, resets and scan
  take the north edge.
* Halos. The stock 10 um halo does not fit a band. Each macro keeps 1.5 um on
  its pin side, which clears the M4 pin stubs, 0.5 um on its back and 0.54 um
  (two rows) at its ends. The hold buffers, about five on each input pin,
  stand just beyond the pin-side halo.

Band check. A two-lane band is 75.2 um high. It holds a row of 33.6 um
two-port macros with their end halos, and two stacked maps (2 x 21.6 um plus
halos, 44.3 um). The lone band is 37.6 um and holds one map or one two-port
macro with its halos (34.7 um). The fixed widths across a band are the maps
(16.7 um), four two-port macros (33.4 um), five halo pairs (10 um), the map
channel (4 um) and the column's routing width (21 um), 85.2 um in all. The
remaining 52.9 um is shared by synthesized area among the queue storage (14.8
um), the expanders (18.3 um), the reassemblers (13.2 um) and the column's
cells (6.6 um), which also fill the band height beside the macros.

Power
-----

Rails run on M1 and M2, straps on M5 and M6 over the cells, straps on M7, M8
at a pitch of 10.8 um and M9 at 21.6 um for each net. The macros' supply pins
are on M4, and each macro gets its own M5 straps every 2.16 um with vias to
M4 and M6, since a 5.4 um core pitch left one thin strap a net over a
two-port macro and put 3.28% of drop there (run 010). Signals use M1 to M7.
The M9 straps are the block's supply pins. Sign-off feeds each net along them and checks the static
drop against 3% of the supply (19 mV at 0.63 V), with an estimated 3 mW a
macro (48 mW for the 16 macros). How the 3% is shared with the chip's grid is
in *Canvasback-MLB integration notes*.


Stepping B
==========

Stepping B changes one rule of the select loop. The base revision stops every
lane's pop in the cycle after a crossbar block. Stepping B instead skips only
the lanes whose current port is short of credit, measured against a threshold
in a new 4-bit field, CONTROL bits [11:8]. The rule awaits the gate-array
team's approval, so both revisions are delivered, and a threshold of zero
gives the base revision's behaviour.

Skip rule
---------

In cycle t of stepping B, with the threshold T read from its register in
cycle t:

* T = 0. The base rule holds unchanged: no lane pops in a cycle in which
  blocked_q is set. Every port trace is the base revision's, cycle for cycle.
* T from 1 to 15. blocked_q is ignored. Lane l is skipped in cycle t exactly
  when its group register holds a group in t and that group's port had fewer
  than T free credits in cycle t-1. A skipped lane does not pop in t. Every
  other lane pops as before, when its FIFO in the selected bucket holds an
  entry and the lane is ready.

The free credit of port p in a cycle is ``limit[p] - outstanding[p]``, or zero
when that is negative, with both values as they stand in that cycle. It is the
figure that the crossbar's grant uses (see Crossbar), and the rule takes it one
cycle later: a grant in cycle t-1 and a credit subtracted at the end of t-1
show in the rule from t+1, and a limit written in cycle w counts for the grant
from w+1 and for the rule from w+2. The group is the one in the lane's group
register in t, so a lane is also skipped in the cycle in which its group is
granted, if its port was short in t-1.

A lane whose group register is empty is never skipped, because it has no
current port. Its next group can go to any port, and the map decides that
only after the pop. Such a lane can pop up to three events into its expander
(the ready rule) before its next group reaches the group register, whatever
its port's credit.

A lane that is not skipped but whose group needs more credit than its port
has free (T = 2 and a group of four against two free credits, say) keeps
popping while it is ready. Its group waits at the crossbar until the port's
free credit covers it, and the expander's ready level stops its pops once its
mask FIFO is full. Nothing is lost. At any T from 1 to 15 such a group has
no bound on its wait while other lanes' smaller groups to its port keep
coming: a lane whose group register is empty is never skipped, so those
lanes take each returned credit and the port's free credit seldom reaches the
waiting group's size. Only T = 0 bounds the wait, since the base revision
stops the other lanes after one cycle. We recommend T from 4 to 8, which
keeps full rate under the sustained workload (see below).

Skipping holds back only the skipped lane's pops. Its entries wait in its
FIFO and region, two FIFO entries and four region rows for each bucket. Once
they are full, the next event for that lane and bucket waits in its head and
stops its word port after one more event (see Store), and that port's events
for other lanes wait behind it, as in the base revision.

Under the sustained workload each port has 8 of its 16 credits free (see
Throughput), so full rate holds for T up to 8 with the minimum limit, and up
to the limit minus 8 in general. Above that every lane is skipped whenever its
group waits, and throughput falls.

Since a credit limit is at least 16 and the threshold at most 15, a port with
nothing outstanding always has enough free credit. A lane is therefore
skipped only while the gate array owes credits for its port, and its group is
granted once returned credits cover it. A credit that arrives in cycle a is
subtracted at the end of a+1, so the rule sees it from a+3. If the gate array never returns them,
the lane waits, as the whole queue waits in the base revision.

Threshold register
------------------

The threshold is CONTROL bits [11:8], on core_clk like every register. It
resets to 0 at a core reset, so stepping B leaves reset with the base
behaviour, and a register reset leaves it as it is. A CONTROL write that the
core side performs in cycle w loads the field at the end of w (together with
lane_enable), and the select loop uses the new value from cycle w+1. A write
in mid-traffic therefore changes the rule between two cycles, and no pop is
lost or repeated by the change. In particular, when T goes from nonzero to
zero in w, a blocked_q set at the end of w stops the pops in w+1. Because the
field shares CONTROL with lane_enable, software changes either with a
read-modify-write.

In the base revision the field ignores writes and reads 0. The ID register's
bits [7:0] read 0x01 in the base revision and 0x02 in stepping B.

What does not change
--------------------

* Per-net order. A net maps to one lane and, for one delta, one bucket, whose
  FIFO and region keep arrival order. Skipping a lane delays its head, and
  never lets a later entry of that lane pass it.
* The done rule and seq_idle. Both still wait for every lane's entries of the
  granted delta, so a lane that is skipped for many cycles holds done and
  seq_idle low until it has popped its last entry of that delta and the entry
  has left at its port. Events of later deltas are ignored as before.
* The refill, spill, store and acceptance rules, the crossbar grant and its
  round-robin, the credit counters and every other register.
* Latency without contention (7 cycles), since a lone event finds its lane's
  group register empty at its pop.

Implementation
--------------

The rule reads registers that the base revision keeps: each lane's group
valid bit and group port (in the expanders) and blocked_q. The base RTL's
free credit register is removed by synthesis (see Crossbar), so stepping B
adds one flop a port, ``port_short``, set at the end of cycle t-1 when the
port's free credit in t-1 is below the threshold that stands in t (the
next-state threshold). The flag is formed from the limit and outstanding
registers, clear of the grant, whose outstanding update already ends within
60 ps of the clock. The select loop then reads only flops: ``skip[l] = T == 0 ? blocked_q : group_valid[l] && port_short[group_port[l]]``
takes the place of blocked_q in lane l's pop.

The ECO adds the four threshold flops and the eight port_short flops on
existing core_clk leaves and in existing scan chains, the compare logic, the
readback of CONTROL [11:8] and ID [7:0], the skip selection and the values of
reads past the end of an array (below), within 400
cells added or moved, and keeps the clock tree, the macros and every other
cell where it is. It is a script on the routed base database.

Values the RTL leaves open
--------------------------

With five lanes, a 3-bit lane index can name lanes 5 to 7, and a read of a
five-entry array with such an index has no value: simulation gives x,
synthesis any value, and another synthesis another one. A proof of a netlist
against the RTL lets any value pass there, but a proof of the ECO's netlist
against a new synthesis does not, since it also tries states that the block
never reaches. Stepping B therefore gives each such read a value, and the ECO
builds the same value into the routed base.

The list comes from the warnings of synthesis, which names six arrays that
can be read past their end in the frozen RTL (seven reads, since map_grant is
read in MAP_WRITE and in MAP_READ) and none in the patched copy. Verilator's
lint with -Wall and the simulator's elaboration warn of none of them. Every
case statement of the RTL has a default, no x is assigned, and nothing
divides, so there is no other such place.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Read (module, state or use)
     - Reached by an access?
     - Stepping B value, and what the ECO adds
   * - ``map_rdata[map_lane]`` (register core, MAP_DATA, into core_rdata)
     - No: MAP_DATA follows only a hit in the map, lanes 0 to 4
     - Zero. An AND on each of the 32 read data flop inputs, with the decode
       of the state and the lane (in ``mlb_threshold``)
   * - ``map_grant[map_lane]`` (register core, MAP_READ and MAP_WRITE, into
       the state)
     - No, for the same reason
     - No grant. Nothing: no register of the base netlist differs from that
   * - ``fifo_room``, ``fifo_empty``, ``region_room`` ``[lane]`` (queue, head
       decode)
     - Yes, by an event whose lane field is 5 to 7 or 13 to 15 (the index
       is the field's low three bits), and by its head held after it is
       taken. Such an event is bad, so the value decides nothing
     - Zero. Nothing: no register or macro pin of the base netlist differs
   * - ``region_write[lane]`` (queue, head decode, into the overflow array's
       write address)
     - Yes, as above. The row reaches the address only while the write is off
     - Zero. Three cells on the array's write address bits [1:0] (in
       ``mlb_spill_row``)

Each array is padded to eight entries, with zero beyond the lanes, as
``lane_enable`` already is. No port of the block changes in any reachable
state. The base RTL stays frozen with its seven open reads; its netlist is
proved against it, where an x matches any value.

The patch to the RTL, the reference model and the testbench is kept in
``eco/``, and ``make`` applies it to a copy, so that the frozen RTL still
builds the base revision. The stepping B testbench keeps every base case,
with T = 0, apart from the workload, which runs at T = 8 and must reach the
same throughput, and the register case, whose CONTROL readback now includes
T. It adds runs of the rule (see Verification).


1.25 GHz grade
==============

The chip's faster variant runs its evaluation quadrants at 1.25 GHz. Its
bridge is the grade ``mlb_fast``, which has stepping B's function and closes at
an 800 ps core period on the base revision's outline and pins. The base
revision and stepping B stay as released and buildable, and the rest of this
specification holds for the grade wherever this section gives no other figure.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Item
     - Base (``mlb``)
     - Grade (``mlb_fast``)
   * - Function
     - Base RTL
     - Stepping B, synthesized whole rather than as an ECO, with the grade's
       timing patch on top
   * - Core clock, setup
     - 900 ps at SS (0.63 V, 100 C)
     - 800 ps at SS
   * - Hold, uncertainty, derates, Vt mix
     - Hold at SS and FF, uncertainty of 25 ps (setup) and 8 ps (hold), 5%
       OCV (10% on the macros), SLVT at most 32% of cells
     - The same
   * - Word and sequencer ports
     - 405 ps in and out (45%)
     - 360 ps (45%)
   * - Gate-side ports
     - 585 ps in and out (65%)
     - 520 ps (65%)
   * - Register port, crossing and reset bounds
     - 4 ns on reg_clk (125 MHz), bounds of 900 ps
     - 4 ns, bounds of 800 ps
   * - Latency
     - 7 cycles, at most 8
     - 7 cycles
   * - Throughput
     - 4 bit events a lane and 2 words a cycle
     - The same a cycle, 12.5% more a second
   * - Outline and pins
     - Die 142.668 x 197.91 um, core 138.348 x 193.59 um
     - The same die, core and pins, in the same order
   * - Static drop
     - At most 3% a rail, 3 mW a macro
     - At most 3% a rail, 3.4 mW a macro (3 mW scaled from 1.11 to
       1.25 GHz)
   * - Scan
     - 16 chains, full scan
     - The same, spare flops aside
   * - Spare cells
     - None
     - Clusters for metal-only changes (see Spare cells)

The port budgets keep their share of the cycle, 45% and 65%. The engines, the
sequencer and the gate array all move to the faster clock, and the chip's
1.25 GHz variant keeps every block's share of the cycle. The gate array
therefore meets its 65% at 800 ps, flight across the die included, on its own
side of the pins. Kept in picoseconds, the 585 ps outside share would leave the
block 215 ps, less than the 218 ps that the base's gate_in valid path already
takes from pin to D. With 520 ps the gate-side inputs keep 800 - 520 - 25 =
255 ps for the pin wire and setup (290 ps in the base), and the word and
sequencer inputs keep 800 - 360 - 25 - 30 = 385 ps for logic and wire.

Every configuration reads the same constraint files. The core period and the
two budgets are settings (CORE_PERIOD, CORE_PORT_BUDGET and GATE_PORT_BUDGET,
in ps), given in each configuration's flow settings and in the variables of
its sign-off modes. The crossing and reset bounds take the core period.

Timing changes to the RTL
-------------------------

The grade's RTL is stepping B's with a patch of its own, which make applies to
a copy, so the base RTL and stepping B's patch do not change. The starting run
at 800 ps, on stepping B's RTL as it is, failed only on the done handshake into
the ingress's window classes. With that fixed, the late compare behind the
word_in delta pins failed next. The patch makes two changes.

#. Window terms in flops. The sequencer port registers three sums beside
   granted and the base: after_done = granted + 1, after_done_upper_next =
   after_done[15:2] + 1 and base_upper_next = base[15:2] + 1. Each is loaded
   from the next value of what it sums (granted's or the base's), so it equals
   its sum in every cycle after reset. The ingress compares delta[15:2] with
   the registered upper bits + 1 instead of decrementing delta[15:2]. It works
   out each window class both with and without the done handshake, and the
   handshake selects last, right at the class flops.
#. Late compare as a tree. ``delta[14:0] < base[14:0]`` is written as a
   four-level tree of (less, equal) pairs. The operator's ripple form had put
   five OA332 cells in series behind the word_in delta pins.

Neither change moves a cycle. The new flops hold exactly what the old logic
formed combinationally from the same flops in the same cycle, and the class
flops load the same values in the same cycle. No port or stage is added, and the latency stays 7
cycles.
Stepping B's bench passes all twelve of its runs unchanged on the grade's copy
(``make fast-sim``). A lockstep bench (``make fast-lockstep``) drives stepping
B's RTL and the grade's side by side from the same random stimulus and
compares every output in every cycle. A copy with one output a cycle late
must fail it (``make fast-lockstep-selftest``).

The gate_in valid path into the return path's entries and the store, skip and
lane_ready paths into the select loop were expected to fail at 800 ps. They
passed in the starting run (+10.1 ps and +59.3 ps at global route), so the RTL
is unchanged there. The port flops' clock leaves stay where the tree puts
them. The budgets count from the mean arrival at the port registers, so a leaf
pulled X ps early gains X ps of hold and loses X ps of setup, and past 30 ps it
fails the sign-off's port register check. Each change names the report
line that asked for it, and the run record *Where the time goes at 800 ps*
gives those lines with the figures before and after (runs 054 to 056).

Spare cells
-----------

The grade keeps spare cells for later metal-only changes. Clusters stand on a
regular grid of 21 um pitch over the core and are placed FIXED before global
placement, so that placement and timing repair see them. Every cluster holds
the same 12 cells: one SDFHx1 scan flop, one XOR2x1, two NAND2x1, two NOR2x1,
one AO21x1, one BUFx2, three INVx1 and one TIELOx1.

The tie cell's output holds every spare input of its cluster low, the flop's
clock, scan enable and data pins included. Every output is left open, and every
instance and net of a cluster is named ``spare*``. The spare flops sit on no
scan chain and no clock leaf until a change uses them. The spare cells count in
the cell total, the utilization and the leakage.

On a 21 um grid no point lies farther than half a square's diagonal, 14.8 um,
from a grid point, which meets our target that no point of a row lies farther
than 15 um from a cluster. The grid gives 70 clusters, and two more stand where
the macros push the grid's clusters aside, so no row point lies farther than
14.91 um from a cluster (72 clusters, 864 cells, 0.96% of the placed cells,
make fast-spares-check on the grade's final DEF). A script
writes the list of every cluster's cells and positions, and the list is
committed with the design. How a metal-only change uses the clusters is in
*Canvasback-MLB integration notes*, section Spare cells.

Outline and floorplan
---------------------

The grade takes the base's outline, core, macro placement, bands and fences,
and runs the base's floorplan scripts. Every signal pin is copied from the
base's pin stage, so the chip floorplan takes either grade in the same place.
The grade's sign-off holds its ports, pins, pin order and outline to the base
revision's routed layout. Macros and fences may move where timing asks for
it, but the starting run at 800 ps failed only in the ingress window classes,
which the RTL changes fixed, so nothing moved.

Metal revision of the grade
===========================

The gate array's bring-up of the skip rule on the 1.25 GHz grade needs to see
which gate-side ports ran out of credit during a test. The grade's base layers
are already ordered, so the change is a metal revision, ``mlb_fast_m1``, made
by a scripted ECO on the grade's routed database from its spare cells. The
base revision, stepping B and the grade stay as released in release 1.2, and
their final layouts and netlists do not change.

Function
--------

STATUS[15:8] holds one sticky credit-empty bit for each gate-side port, and
ID[7:0] reads 0x03. Bit 8 + p is set at the end of every core cycle in which
port p has no free credit, which is the crossbar's ``covers[p][0]`` term low
(free credit above zero). The rule does not depend on T, so a port starved
under the base rule (T = 0) shows as well as one under the skip rule. A
core-side write to STATUS clears every bit at the end of the cycle that
performs it, and a port with no free credit in that same cycle sets its bit
again. A core reset clears the bits, and a register reset or a read leaves
them. The exact cycles are in *Canvasback-MLB ports and registers*, section
Metal revision. Every other port, register and cycle is the grade's.

The RTL change is a patch on the grade's copy, applied after stepping B's and
the grade's patches. The crossbar holds the eight bits beside its credit
counters, and the register core decodes the STATUS write into a clear strobe
and reads the bits into STATUS[15:8]. Synthesis of the patched RTL names the
registers ``crossbar.credit_empty[p]``, which the ECO gives to the spare flops
it uses.

Netlist change
--------------

Every flop of the kit has only an inverted output (QN), so each bit is built
on the nets that exist, with the flop keeping the register's level:

* an inverter on QN gives the bit's true level q, which also drives the read
  wire,
* an AO21 forms hold = q & clear_n | no_free, where no_free is the port's
  no-free-credit level and clear_n the broadcast clear strobe,
* an inverter and a NOR2 give D = !(!hold | core_reset).

Each bit takes five cells of one cluster, the one nearest its port's
outstanding counter. The clear strobe is a NAND2 of the register core's
write-performed and STATUS-address terms near the register core, and one
buffer amid the eight clusters fans it out. At each read data flop of
STATUS[15:8] an AO21 ORs the STATUS read term and the bit into the flop's old
next value, and at the read data flop of ID bit 0 an AO21 takes the ID read
term on both AND inputs, which ORs it in. The read wires from the crossbar to
the register core are repeated by spare buffers, so that no stretch exceeds
100 um.

The terms are found by query on the grade's final netlist. A script simulates
it from random register states, biased so that each term is often 0 and
often 1, and compares every net with each term and its complement, written in
the RTL's register names. Every term that the ECO needs is carried by an
existing net (the port's no-free-credit level in both polarities, the reset,
the STATUS read, the ID read, the write-performed and STATUS-address terms), so
no term is built from spare gates. A match rests on the random vectors, and
the equivalence proofs below settle it.

Each new flop joins the scan chain of a crossbar flop on an ungated core_clk
leaf within 40 um, between that flop and its successor, and takes that
flop's clock leaf and scan enable, so the shift step into it stays within one
leaf. Links whose successor is on the same leaf come first, and then the flop
with the most setup slack at its output, since the new link loads it. The
chains stay 16.

Nothing changes below metal. No cell is added, removed, moved or resized, fill
included. The ECO takes the spare cells out of their ties, removes the wires
of every net whose pins change (the ties, the clock leaves and scan links
included), and routes those nets again incrementally on M2 to M7. M8 and M9,
which carry only the supply, and the cuts between them are untouched. No
placement step, timing repair or threshold swap runs, and fill stays in
place.

Sign-off and proof
------------------

The configuration ``mlb_fast_m1`` has the grade's limits. Its frozen table
holds the grade's final layout to the same cells in the same places
(base layers), the same clock tree cells, places and sinks, ports, pins, pin
order and outline, and M8, V8 and M9 shape for shape. The only exceptions
are the eight flops, named exactly under their register and spare names. The
synthesized netlist of the patched RTL is the equivalence reference. The ECO
netlist is proved equal to it by the sign-off's equiv and rtl checks, and by
the project's own two-step proof (``make m1-equiv``): the synthesis against
the RTL, then the ECO netlist against the synthesis with registers paired by
name, on a copy without the 64 unused spare flops, which have no partner.

Verification
============

A cycle-accurate reference model in SystemVerilog, written from this
specification, predicts every port of the block in every cycle. The
self-checking testbench drives the RTL and the model with the same inputs and
compares every output cycle by cycle. The bench's gate array keeps to its
credits, and its sequencer grants the next delta only after the done handshake
and seq_idle, lowers seq_sent in each grant cycle and raises it when its
engines have sent that delta.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Run
     - What it shows
   * - workload
     - Sustained traffic as described under Throughput, offered after its
       grant and measured inside one granted delta. It prints
       ``FIGURE bit_events_per_lane_cycle`` and ``FIGURE word_accepts_per_cycle``
       over a steady window, which must reach 4.0 and 2.0, and gives the
       activity for power.
   * - queued_stream
     - Words queued before their grant, then a stream of deltas, outside the
       sign-off's twelve runs. Both ports offer words stamped G+1 every cycle
       while G is granted, word k to lane k mod LANES on port k mod 2, each
       changing four bits, until both readys are low. After the grant of G+1
       the accepts are counted over 1,000 cycles from 50 cycles after it.
       Six deltas of 40 words a lane in the workload's pattern follow, with
       each lane's first two words of the next delta waiting in its FIFO. It
       prints ``FIGURE queued_word_accepts_per_cycle``,
       ``FIGURE delta_change_idle_gate_cycles`` (and ``_min``) and
       ``FIGURE delta_stream_bit_events_per_lane_cycle``, which the project's
       throughput check compares with 2.0 and 4.0.
   * - latency
     - One event at a time without contention. It prints
       ``FIGURE first_bit_latency_cycles``, which must be at most 8 (7
       expected).
   * - starvation
     - Random traffic while the gate array withholds credits. No event is
       lost or reordered, the whole-queue stall follows a block, and traffic
       resumes when credits return.
   * - same_net
     - One net on both ports in one cycle (port 0 first), a waiting event
       against a newer event on the other port, an older event in a skid
       register, and both heads waiting for several cycles.
   * - window
     - Events across the four-delta window, an event beyond the window waiting
       without blocking the other port, late events and their count, a head
       stamped at the base while done is pending, and the base moving with the
       done handshake.
   * - overflow
     - Spill and refill in one lane and bucket, both ports spilling in one
       cycle, refill round robin among lanes, and arrival order through the
       region.
   * - registers
     - Every register's reset value and access, map load and readback through
       the map port while events flow, a MAP_HIGH write without a staged low
       half, limit writes below 16, and unused addresses.
   * - one_port
     - All lanes onto one gate-side port, with round-robin grants and the
       credit limit.
   * - returns
     - Returns on one word back to back, A, B, A, and A, idle, A, runs that
       change nothing, a change of delta bits within a slot, and dropped tags.
   * - core_reset
     - A core reset alone in mid-traffic, the sweep, the four initial inbound
       credits after the first grant, first-use words in both directions,
       a register write caught by the reset, and a word, a grant and a
       register access in the first cycle after the reset ends.
   * - reg_reset
     - A register reset alone in mid-traffic with a request in flight, the
       busy rule, and a request in the first cycle after the reset ends.
   * - sequencer
     - Grant, done, seq_sent and seq_idle handshakes: events of the next delta
       leaving seq_idle high, done waiting for seq_sent after the first grant
       and when the engines pause, and a grant offered while done is pending.

Stepping B adds these runs to the base runs, which it keeps with T = 0:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Run
     - What it shows
   * - skip_starved
     - Port 0's credits withheld while the other ports flow, once at T = 0
       and once at T = 4. The lanes that use port 0 get at most six more
       events each after the credits stop, so that their FIFOs and regions
       never fill, and the other lanes get the workload's traffic. Over a
       window of 200 cycles that starts 20 cycles after the credits stop, it
       prints ``FIGURE other_lane_bit_events_per_cycle_t0`` and
       ``_t4``, the mean bit events a cycle of each lane that does not use
       port 0. At T = 0 they stall with the whole queue (below 0.5). At
       T = 4 they must reach 3.5.
   * - skip_threshold
     - Thresholds 0, 1 and 15. A port's free credit equal to T and one below
       it, so that the lane pops in the first case and is skipped in the
       second, also in the cycle of its group's grant. A credit limit raised
       and lowered while a lane waits. A group larger than T (T = 2) waiting
       while other lanes stream small groups to its port, and granted once
       they stop.
   * - skip_write
     - CONTROL writes of the threshold in mid-traffic, from zero to nonzero,
       nonzero to zero (with a block in the cycle of the write) and between
       two nonzero values, and the readback of CONTROL and ID.
   * - skip_resets
     - A core reset alone and a register reset alone, each in mid-traffic
       with a nonzero threshold, each followed by a register access in the
       first cycle after it ends. The core reset returns T to 0, the
       register reset leaves it.

The metal revision keeps stepping B's cases, with ID read as 0x03 and
STATUS[15:8] at the end of each case expected from the credit-empty rule, and
adds these cases:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Case
     - What it shows
   * - empty_ports
     - Each gate-side port alone left without credit, at T = 0 and at T = 4.
       Its bit and no other is set, a STATUS read performed in the port's
       first cycle without credit returns 0 and one in the next cycle its
       bit, and the bit stays set after the port's credits return. ID reads
       0x03.
   * - empty_clear
     - Reads and writes to other registers leave the bits. A STATUS write
       clears every bit, and a port without credit in the write's cycle
       keeps its bit, with writes both in that cycle and in the cycle before.
   * - empty_resets
     - A register reset alone leaves the bits. A core reset in mid-traffic
       clears them, and the first STATUS read after it, performed right
       after the sweep, returns 0 in [15:8].
   * - empty_workload
     - The workload with credits returned late, and STATUS read at its end
       against the model.

The bench may carry several cases in one run, each from its own reset, to
stay within twelve runs. A lockstep bench drives the grade's RTL and the metal
revision's from the same random stimulus and compares every output in every
cycle, reg_rdata of ID and STATUS reads aside, where it checks the expected
difference (``make m1-lockstep``). A copy with one output a cycle late, or
with the bits set a cycle late, must fail it (``make m1-lockstep-selftest``).

Protocol models
---------------

The delta ordering, credit and overflow rules are model-checked in Murphi by
two models in model/protocol/, run by ``make model`` outside CI. One models the
messages between the engines, the bridge, the sequencer and the gate array, in
which a message that a state does not expect is an error. The other models the
queue's pipeline cycle by cycle, with its heads, skid registers, FIFOs,
regions, refill and the done logic, and only the stalls and bypasses stated
here. Both check data (each event is held exactly once and none is lost), order
(two events of one net leave in the order they were accepted) and deadlock (the
granted delta is always reported done) at the smallest size at which requests
collide.

The queue model runs two lanes, four buckets and regions of two rows, and
leaves each lane's readiness and the crossbar stall as free choices of a pop in
every cycle. It settled four rules that are stated above: the acceptance
order between the ports with its count, that only an event with a target in
the same lane and bucket holds back the other port, that a head at or before
the base goes into the bucket after the granted delta while done is pending, and that a refill needs room in its
FIFO. It carries the earlier forms of these rules as switches, and each trace
that it finds against one of them becomes a case in the same_net, window or
overflow run.

Besides the testbench, short project scripts simulate a scan shift through
every chain and run a four-state simulation in which no control output is
unknown after reset.
