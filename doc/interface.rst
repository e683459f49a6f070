==================================
Canvasback-MLB ports and registers
==================================

This note gives what the bridge shows at its ports and registers: every port,
every handshake, every register, what each reset alone does, and the outcome
wherever two requests meet. The internal rules that produce these outcomes,
cycle by cycle, are in the specification, and the sections cited here are its
sections.

All ports are on core_clk except the register port (``reg_*``), which is on
reg_clk. Every output comes from a flop, apart from scan_out. word_in ready
and seq_grant_ready also pass an AND with the internal core reset. A
handshake completes in a cycle in which valid and ready are both high at the
rising edge. "Cycle t" is the time between core_clk edges t and t+1. Figures
here are for LANES = 5.


Ports
=====

Word ports (west edge, core_clk, 405 ps in and out)
---------------------------------------------------

``n`` is 0 or 1.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - word_in{n}_valid
     - in
     - 1
     - An event is offered.
   * - word_in{n}_ready
     - out
     - 1
     - The bridge accepts an event in this cycle. Registered, and never
       dependent on valid in the same cycle.
   * - word_in{n}_net
     - in
     - 24
     - Net ID: lane [3:0], slot [10:4], net base [23:11].
   * - word_in{n}_value
     - in
     - 64
     - New value of the net.
   * - word_in{n}_delta
     - in
     - 16
     - Delta stamp.
   * - word_out{n}_valid
     - out
     - 1
     - A reassembled word event is offered.
   * - word_out{n}_ready
     - in
     - 1
     - The engine accepts the event in this cycle.
   * - word_out{n}_net
     - out
     - 24
     - {RETURN_BASE, slot, lane}. Net, value and delta are zero while valid
       is low, from reset on.
   * - word_out{n}_value
     - out
     - 64
     - The reassembled word.
   * - word_out{n}_delta
     - out
     - 16
     - The evaluated delta plus one.

Gate-side ports (east edge, core_clk, 585 ps in and out)
--------------------------------------------------------

``p`` is 0 to 7.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - gate_out{p}_valid
     - out
     - 4
     - Bit j is high when event slot j carries a bit event.
   * - gate_out{p}_event
     - out
     - 100
     - Four 25-bit bit events, slot j at [25j+24:25j]. Bit 24 of a slot is
       the value and bits [23:0] the gate net. All zero in a cycle without a
       group, except in the cycle after the first cycle of a core reset,
       which can still carry a group with every valid bit low. In a group, a
       slot whose valid bit is low carries {0, gate net base}.
   * - gate_out{p}_credit
     - in
     - 3
     - Outbound credits returned in this cycle, a binary count from 0 to 4.
   * - gate_in{p}_valid
     - in
     - 1
     - A returning bit event is offered. It needs a credit.
   * - gate_in{p}_event
     - in
     - 25
     - Bit 24 is the value and bits [23:0] the return tag: bit index [5:0],
       slot [12:6], lane [16:13], evaluated delta bits [18:17], zero [23:19].
   * - gate_in{p}_credit
     - out
     - 1
     - One inbound credit handed to the gate array.

Register port (north edge, reg_clk, 4 ns in and out)
----------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - reg_req
     - in
     - 1
     - Request, four-phase.
   * - reg_write
     - in
     - 1
     - 1 for a write, 0 for a read.
   * - reg_addr
     - in
     - 16
     - Byte address.
   * - reg_wdata
     - in
     - 32
     - Write data.
   * - reg_ack
     - out
     - 1
     - Acknowledge.
   * - reg_rdata
     - out
     - 32
     - Read data, valid while reg_ack is high after a read.

Sequencer handshake (north edge, core_clk, 405 ps in and out)
-------------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - seq_grant_valid
     - in
     - 1
     - The sequencer grants a delta.
   * - seq_grant_delta
     - in
     - 16
     - The granted delta.
   * - seq_grant_ready
     - out
     - 1
     - The bridge takes a grant in this cycle.
   * - seq_done_valid
     - out
     - 1
     - The bridge reports the granted delta drained.
   * - seq_done_delta
     - out
     - 16
     - The delta reported.
   * - seq_done_ready
     - in
     - 1
     - The sequencer takes the report.
   * - seq_sent
     - in
     - 1
     - Level. The engines have completed every word handshake stamped at or
       before the last granted delta.
   * - seq_idle
     - out
     - 1
     - Level. Nothing at or before the granted delta is held on either path.

Clocks, resets and scan (north edge)
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - core_clk
     - in
     - 1
     - 0.9 ns in func, 10 ns in shift.
   * - core_rst_n
     - in
     - 1
     - Core (link) reset, active low, asynchronous at the pin.
   * - reg_clk
     - in
     - 1
     - 8 ns in func, 10 ns in shift, asynchronous to core_clk.
   * - reg_rst_n
     - in
     - 1
     - Register port reset, active low, asynchronous at the pin.
   * - scan_en
     - in
     - 1
     - 0 in func, 1 in shift. Also opens every clock gate.
   * - scan_in
     - in
     - 16
     - Chain inputs, unread by the RTL.
   * - scan_out
     - out
     - 16
     - Chain outputs, zero in the RTL until the flow stitches the chains.

In shift mode every port has 4 ns of input and output delay against a 10 ns
clock. Chain i runs from scan_in[i] to scan_out[i].


Word ports
==========

Inbound
-------

An engine offers an event by raising word_in{n}_valid with the net, value and
delta. Once raised, valid and the fields stay until the handshake. Each port
carries its events in non-decreasing delta order. The bridge's ready is a
register:

* It is low in every cycle of the internal core reset, the first included,
  during the sweep, and until the first grant after them has set the window
  base (see the specification, Resets and the sweep).
* After that it is high while the port's skid register is empty. When the
  port's head cannot be stored, the port still accepts one more event into the
  skid register, and ready is low from the next cycle until the head moves on.

An accepted event is stored, dropped or held as the specification gives under
Ingress. At the ports this shows as follows.

* A dropped event (lane at or above LANES, net base not equal to NET_BASE,
  lane disabled in CONTROL) produces no bit event and counts in DROP_WORD.
* An event whose map entry is not valid, or has a nonzero reserved field,
  produces no bit event, leaves the held value unchanged and counts in
  DROP_MAP.
* An event stamped within the window (the base and the three deltas after it)
  produces its bit events while its delta is granted.
* Stamps are compared modulo 2^16.

The bit events of one word leave its lane in order of increasing bit index,
four at a time at most, lowest bit in slot 0. A word's bit events are the bits
within its map width that differ from the held value, or every bit within the
width for the first word on a slot after a core reset. Bit j of a word leaves
as gate net (map base + j) with the word's bit j as value.

Outbound
--------

word_out0 carries the word events of the even lanes and word_out1 those of the
odd lanes. Once valid is high, it and the fields stay until the handshake,
unless a core reset clears them. A word event is emitted when a run of
returning bits changes the held shadow word of its slot, or for the first run
on a slot after a core reset.

Timing without contention
-------------------------

* An event accepted in cycle 0 shows its first bit event at a gate-side port in
  cycle 7 (at most 8 is required).
* A returning bit event that arrives in cycle 0, ends its run alone and changes
  its word shows as a word event at its word port in cycle 6.
* Under the sustained workload (see the specification, Throughput), both
  ports accept a word every cycle and every lane sends four bit events a
  cycle. That holds within one granted delta for a stream offered after its
  grant. Words queued before their grant cut the two ports to one word a
  cycle together while the stream lasts, and a delta change leaves the gate
  ports idle for about eight cycles.


Gate-side ports
===============

Outbound bit events and credits
-------------------------------

The bridge shows a group of one to four bit events on gate_out{p} for exactly
one cycle. The valid bits are contiguous from slot 0 (0001, 0011, 0111 or
1111). There is no ready: the gate array takes every valid slot in the cycle it
is shown, against the credit it has given.

* After a core reset no event is outstanding on any port.
* The bridge sends a group only when the group's count is at most
  ``CREDIT_LIMIT[p] - outstanding[p]``, where outstanding counts events sent
  and not yet credited.
* The gate array returns credits on gate_out{p}_credit, 0 to 4 a cycle, as it
  frees buffer entries, and never more than are outstanding. If it does
  return more, the bridge's count stops at zero. A credit given in cycle t is
  subtracted at the end of t+1, so a group can use it from cycle t+2.
* Groups from different lanes interleave on a port in round-robin order. The
  groups of one lane leave in order, even when its words go to different
  ports.
* The gate array must take bit events and return their credits as they
  arrive, not at the end of a delta. A gate array that holds its credits until
  done can deadlock the port, since done waits for every event of the delta to
  leave.
* A core reset is the link reset. The gate array's side clears its outbound
  buffer, the credits in flight in both directions and its inbound credits
  with it. The protocol model shows both duties to be needed.

Inbound bit events and credits
------------------------------

Each port has a four-entry buffer in the bridge. The gate array sends at most
one event a cycle on a port, and only while it holds a credit for that port.

* After a core reset the gate array holds zero inbound credits.
* For the first grant handshake after a core reset in cycle g,
  gate_in{p}_credit is high in cycles g+1 to g+4 on every port, so each port
  receives four credits. None comes before that grant.
* After that gate_in{p}_credit is high for one cycle for each event that has
  left the buffer, in the cycle after it left, or later while earlier credits
  are still owed. Credits go out one a cycle in the order they fell due. An
  event that arrives in cycle 0 and is steered at once leaves at the end of
  cycle 1, and its credit shows in cycle 2 when nothing else is owed.
* An event with a tag lane at or above LANES, or nonzero tag bits [23:19],
  leaves the buffer, returns its credit and counts in DROP_RETURN.
* An event sent without a credit, into a buffer that is full at the start of
  the cycle, is dropped and counted in DROP_RETURN, even when the buffer's
  head leaves in that cycle.
* Events arriving while the bridge is not active are ignored.

Returning bits merge into a run while they arrive in consecutive cycles at the
lane's merge stage for one slot and one value of tag bits [18:17]. A run ends
at an event for another slot or other delta bits, or at a cycle with no event.
When the delta bits change on one slot, the new run starts from the ending
run's word, so no returned bit is lost.
The word event then carries the evaluated delta plus one, where the evaluated
delta is the last granted delta G less ``(G[1:0] - tag[18:17]) mod 4``. So the
gate array may return a delta up to three deltas before the one now granted.


Sequencer handshake
===================

The sequencer and the bridge follow these rules.

* seq_grant_ready is high when the bridge is active and no grant is open. It
  is low in the cycle after a grant handshake, and high in the cycle after a
  done handshake. A grant handshake in cycle t opens the grant at the end of
  t.
* The first grant after a core reset sets the window base to the granted
  delta. After it the sequencer must grant consecutive deltas, G+1 after the
  done handshake of G, because later grants leave the base where the done
  handshake put it. The bridge does not check this.
* The sequencer drives seq_sent low no later than the cycle of each grant
  handshake, and raises it only when the engines have completed every word
  handshake stamped at or before the granted delta. It keeps seq_sent high
  until the next grant.
* The bridge raises seq_done_valid, with seq_done_delta equal to the granted
  delta, at the earliest in cycle t+3 for a grant in cycle t. It needs
  seq_sent high from cycle t+1 on and every event of that delta sent at its
  gate-side ports. A done handshake in cycle t closes the grant and moves the
  window base to the granted delta plus one at the end of t.
* seq_idle is a registered level. It is high when the bridge is active and
  nothing stamped at or before the granted delta is held on the outbound path,
  and nothing at all is held on the return path (inbound buffers, steering,
  reassemblers, egress FIFOs and word output registers). Events held for later
  deltas do not hold it low.
* The sequencer grants the next delta only after the done handshake, when
  every bridge shows seq_idle and the gate array has drained. The gate array
  counts as drained only from the second cycle after its last gate_in valid
  to the bridge, because seq_idle is registered and a return that arrives in
  cycle a first holds it low in cycle a+2.
* After a core reset the sequencer grants again the delta that was open.


Register port
=============

Four-phase handshake
--------------------

#. The requester raises reg_req with reg_write, reg_addr and reg_wdata, and
   keeps them stable until reg_ack rises.
#. The bridge raises reg_ack when the access is done. After a read, reg_rdata
   holds the data while reg_ack is high. After a write it is 0.
#. The requester drops reg_req.
#. The bridge drops reg_ack. The requester may raise the next request once
   reg_ack is low.

A plain register access takes about eight reg_clk cycles from reg_req rising to
reg_ack falling. A map access takes longer while its lane reads the map every
cycle, because the map's one port serves events first.

Busy rule
---------

The front end takes a request only while the core side's busy level, seen
through a synchronizer, is low. The synchronizer resets to busy. After a
register reset the front end therefore takes no request until the core side has
finished any access that the reset caught and busy has crossed as low. The
earliest a request is taken after a register reset is at the end of the third
reg_clk cycle in which the internal register reset is released.


Registers
=========

Registers are 32 bits at aligned byte addresses. An address that is not listed,
or whose bits [1:0] are not zero, reads 0 and ignores writes. Bits not listed
read 0 and ignore writes. Writes to read-only registers are ignored. Every
register is on core_clk and takes its reset value at a core reset. A register
reset changes no register.

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 46 18

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x0000
     - ID
     - RO
     - [31:16] 0x4D4C, [15:8] LANES, [7:0] revision, 0x01 in the base
       revision, 0x02 in stepping B and the 1.25 GHz grade, 0x03 in the
       metal revision
     - 0x4D4C0501 (stepping B and the grade 0x4D4C0502, metal revision
       0x4D4C0503)
   * - 0x0004
     - CONTROL
     - RW
     - [7:0] lane_enable, one bit a lane. Bits at or above LANES read 0.
       [11:8] skip threshold T in stepping B (see Stepping B). In the base
       revision these bits read 0 and ignore writes.
     - LANES ones (0x0000001F)
   * - 0x0008
     - NET_BASE
     - RW
     - [12:0] net base that every inbound net ID must carry in bits [23:11]
     - 0
   * - 0x000C
     - RETURN_BASE
     - RW
     - [12:0] bits [23:11] of every outbound word event's net ID
     - 0
   * - 0x0010 + 4p
     - CREDIT_LIMIT p (p = 0 to 7)
     - RW
     - [5:0] credit limit of gate-side port p. A write takes wdata[5:0] and
       stores 16 when that is below 16.
     - 16
   * - 0x0040
     - STATUS
     - RO
     - [0] active, [1] grant open, [2] done pending, [15:8] credit empty
       (metal revision only, one bit a gate-side port, see Metal revision),
       [31:16] window base. A write changes no field, and in the metal
       revision clears [15:8].
     - 0
   * - 0x0044
     - DROP_WORD
     - RO
     - [15:0] inbound word events dropped
     - 0
   * - 0x0048
     - LATE_WORD
     - RO
     - [15:0] late word events taken
     - 0
   * - 0x004C
     - DROP_MAP
     - RO
     - [15:0] word events dropped for their map entry
     - 0
   * - 0x0050
     - DROP_RETURN
     - RO
     - [15:0] returning bit events dropped
     - 0
   * - 0x1000 + 0x400 l + 8 s
     - MAP_LOW (lane l, slot s)
     - RW
     - Write: stage wdata as the low half. Read: entry bits [31:0].
     - 0 after the sweep
   * - 0x1004 + 0x400 l + 8 s
     - MAP_HIGH (lane l, slot s)
     - RW
     - Write: commit {wdata, staged low half} to entry (l, s) if a low half
       has been staged since the last core reset, else ignore. Read: entry
       bits [63:32].
     - 0 after the sweep

The counters saturate at 0xFFFF and clear only at a core reset. DROP_WORD and
LATE_WORD count up to two events a cycle, DROP_MAP one a lane and DROP_RETURN
one a port. A counter shows an event some cycles after the decision, in
the value that a read performed by the core side in that cycle or later
returns:

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Counter
     - Decision in cycle t
     - Shown from cycle
   * - DROP_WORD, LATE_WORD
     - the head is dropped, or taken as late (cycle 1 of the event)
     - t+3
   * - DROP_MAP
     - the compare finds the entry not valid or reserved bits set (cycle 4)
     - t+2
   * - DROP_RETURN
     - a bad head leaves its buffer, or an arrival finds the buffer full
     - t+2

Map entries hold the gate net base in [23:0], the width minus one in [29:24],
the destination port in [32:30] and the valid bit in [33]. Bits [63:34] must be
written as zero, and an entry with any of them set drops its events. The map
area runs from 0x1000 to 0x2FFF. A map access for a lane at or above LANES
(0x2400 and up at five lanes) is ignored and reads 0, and a MAP_LOW write
there stages nothing. The staging word is
shared by all lanes and slots, and only the MAP_HIGH address chooses the entry.
A commit leaves the staged half in place, so a second MAP_HIGH write without a
new MAP_LOW reuses it. Map reads return the entry, never the staging word.

lane_enable affects only the outbound path. Returns for a disabled lane are
still reassembled and emitted.


Resets
======

Each reset pin may change at any time. It passes through a two-flop
synchronizer in its own domain, so the logic enters and leaves reset two clock
edges after the pin is sampled at its new level, and registers take their reset
values at the edge after that. The clock must run while the pin is low. The
registered outputs (gate_out valid and event, gate_in credit, seq_done_valid,
word_out valid) keep their values until then, so the gate array's side and the
sequencer must stay in reset for at least four core_clk cycles after
core_rst_n falls.

Let cycle R be the first core_clk cycle after a core reset in which the
internal reset is released.

* word_in{n}_ready and seq_grant_ready are low in every cycle in which the
  internal reset is asserted, from the first such cycle on.
* Cycles R to R+127 sweep the memories. The bridge becomes active in cycle
  R+128.
* seq_grant_ready is high from cycle R+128, so the first grant g can complete
  in R+128 at the earliest.
* word_in{n}_ready is high from g+1 at the earliest, the cycle after that
  grant, and gate_in{p}_credit is high in g+1 to g+4 on every port.
* The register core side takes a waiting request from cycle R+128.

What each reset alone does:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port or state
     - core_rst_n alone
     - reg_rst_n alone
   * - word_in
     - Ready low until the first grant after the sweep. Events accepted
       earlier and not yet sent are lost.
     - No effect.
   * - word_out
     - Valid low until new word events come. Word events not yet accepted are
       lost.
     - No effect.
   * - gate_out
     - Valid low, outstanding counts restart at zero, credit inputs ignored
       until active. The gate array's side is reset with it.
     - No effect.
   * - gate_in
     - Inputs ignored until active. Four credits per port follow the first
       grant. The gate array starts with zero credits.
     - No effect.
   * - seq
     - Grant ready, done valid and idle low until active. The open grant is
       lost, and the sequencer grants it again.
     - No effect.
   * - Registers
     - Every register returns to its reset value, the staged map half is
       cleared, and the sweep clears every map entry, value and shadow word.
       The maps and bases must be loaded again.
     - No register changes.
   * - First-use bits
     - All set, so the first word and the first return run on every slot go
       out in full.
     - No effect.
   * - Register access
     - A request waits until the bridge is active. An access that the core
       side had acknowledged when the internal reset was asserted completes
       normally, and a write it made is undone by the reset. Any other
       access, taken or not and waiting for a map port or not, is performed
       from the start after the sweep, so a write takes effect once. A
       repeated MAP_HIGH write finds no staged half and is ignored.
     - No request is taken while applied. reg_ack falls. An access that the
       core side had taken is finished but not acknowledged. One it had not
       taken is not performed.

A register access is never performed with a mix of two requests' fields,
because the held address and data are not reset in either domain.


Stepping B
==========

Stepping B differs from the base revision only in the order in which lanes
leave the queue when a gate-side port is short of credit, and in two register
fields. Its ports and pins are the base revision's.

* With T = 0, the reset value, every port behaves as in the base revision in
  every cycle.
* With T from 1 to 15, a lane takes no new event from the queue in a cycle in
  which its group register holds a group whose port had fewer than T free
  credits in the cycle before. The other lanes go on. In the base revision
  every lane stops in the cycle after any group lacks credit. Free credit is
  the port's limit minus the events sent on it and not yet credited, as the
  bridge counts them (see Gate-side ports), which is the figure that the
  port's grant uses one cycle earlier.
* Events of one net still leave in the order they were accepted, and
  seq_done_valid and seq_idle still wait for every event of the granted delta.
* ID bits [7:0] read 0x02, where the base revision reads 0x01. CONTROL bits
  [11:8] hold T, where the base revision reads 0.

The exact rule, the cycle in which each value is read, and the unbounded
wait that any nonzero T allows a group while other lanes' smaller groups to
its port keep coming are in the specification, section Stepping B.


Metal revision
==============

The metal revision of the 1.25 GHz grade (configuration mlb_fast_m1) adds
eight sticky status bits, STATUS[15:8], and reads ID bits [7:0] as 0x03. Every
other port, register and cycle is the grade's, so no output other than reg_rdata
of an ID or STATUS read differs from the grade's in any cycle.

Bit 8 + p (credit_empty) records that gate-side port p had no free credit.
Free credit is the port's limit minus the events sent on it and not yet
credited, as the bridge counts it for the grant (see Gate-side ports). The
rule does not depend on T, so the bits also show starved ports at T = 0.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Event in core cycle t
     - Effect
   * - Port p has no free credit
     - Bit 8 + p is set at the end of cycle t and stays set.
   * - A core-side STATUS write (any data) is performed
     - Every bit is cleared at the end of cycle t, except that a port with no
       free credit in cycle t sets its bit again, so the set wins.
   * - The internal core reset is asserted
     - Every bit is cleared at the end of cycle t. A port without free credit
       during the reset sets nothing.
   * - The internal register reset, or a read
     - No bit changes.

A read performed by the core side in cycle t returns the bits as they stand
during cycle t. A bit set at the end of cycle t is therefore returned by a read
performed in cycle t + 1 or later, and a STATUS write performed in cycle t is
seen as cleared by a read performed in cycle t + 1. A read performed in the
first cycle after the internal core reset ends returns 0 in [15:8]. In practice
no read is performed before the sweep ends, and no port can be without free
credit before the bridge is active, since the outstanding counts are cleared
and every limit is at least 16, so the first STATUS read after a core reset
returns 0 in [15:8].


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Both word ports carry one net in one cycle
     - Both are accepted. Port 0's event is older. It is stored first and
       compared first, and port 1's word is compared against port 0's value.
   * - Both word ports carry events for one lane in one cycle
     - Both can be stored in that cycle. Into one FIFO, port 0's event goes
       first. For different buckets the order is free, since buckets drain by
       delta.
   * - Both ports must spill in one cycle
     - The older event spills and the other waits in its head. Its port
       accepts one more event and then drops ready until the head moves on.
   * - A waiting event against a newer event on the other port
     - The waiting event is older and is served first. The newer event is held
       back while the older one (in the head or the skid register) targets the
       same lane and bucket and is not stored. Otherwise it may go ahead. An
       event that the drop check drops, judged with this cycle's NET_BASE and
       CONTROL, has no target.
   * - Two events accepted in one cycle, one after an older skid event
     - Order is by acceptance cycle across both ports, with port 0 first in a
       tie, however long the events wait.
   * - A late event (stamped before the window base)
     - Taken into the oldest open bucket and counted in LATE_WORD. Its bits are
       sent with that bucket's delta, against the held value like any word.
   * - An event stamped at or before the base while seq_done_valid is high
     - Taken at once as late, into the bucket of the delta after the granted
       one, and counted in LATE_WORD. Its bits leave after the next grant.
   * - An event beyond the window (four or more deltas after the base)
     - Waits in its head, so its port stops after one more event. It holds
       back nothing on the other port and is taken once the base has moved far
       enough.
   * - A map write or read from the register port against a pending map read
       for an event
     - The event's read goes first. The register access takes the next cycle
       with no read due in that lane. Events read before the write use the old
       entry, and later ones the new entry.
   * - A MAP_HIGH write with no staged low half since the last core reset
     - Ignored.
   * - A credit return in the cycle of a grant on the same port
     - The grant uses the free credit at the start of the cycle. The returned
       credit is subtracted at the end of the next cycle, in the same update as
       any later grant.
   * - A credit limit written while events are outstanding
     - The new limit applies from the cycle after the write. Outstanding is
       unchanged. If it exceeds the new limit, no group is sent until enough
       credits return.
   * - Several lanes want one gate-side port
     - Round robin starting after the last lane granted. A lane whose group
       does not fit the free credit is passed over.
   * - Several inbound ports hold events for one lane
     - The lane takes one a cycle, in round robin over the ports. The order in
       which the gate array returns bits of one word on different ports is
       free.
   * - Several lanes want one word output port
     - Round robin over that port's lanes. Events of one lane keep their
       order.
   * - A grant offered while done is pending
     - seq_grant_ready is low. The grant completes at the earliest in the
       cycle after the done handshake.
   * - seq_sent high in the cycle right after a grant
     - Not counted for done in that cycle, because it is sampled a cycle late.
   * - A word handshake in the cycle of the done handshake
     - Checked in the next cycle against the new base, the granted delta plus
       one.
   * - A register access during a core reset
     - Completes if the core side had acknowledged it, else waits and is
       performed after the sweep (see Resets).
   * - A register access during a register reset
     - Not taken until the reset ends and busy reads low.
   * - A STATUS write in a cycle in which port p has no free credit (metal
       revision)
     - Bit 8 + p stays set and every other bit is cleared.
   * - A register write to NET_BASE, RETURN_BASE or CONTROL while events flow
     - Takes effect at the end of the core cycle that performs it. Each event
       is checked or stamped with the value of its own cycle, so the order
       against events in flight is free.
   * - A CONTROL write of the threshold while events flow (stepping B)
     - Takes effect at the end of the core cycle that performs it. The select
       loop applies the new threshold from the next cycle on, so each pop
       follows exactly one of the two rules.
   * - A skipped lane and a credit return on its port (stepping B)
     - A credit that arrives in cycle a raises the port's free credit from
       cycle a+2, and the rule sees it from a+3. The lane takes its next event
       in the first cycle t in which its group register is empty, or holds a
       group whose port had T or more free credits in t-1.
   * - A lane's group granted in a cycle t in which its port was short in
       t-1 (stepping B)
     - The lane is skipped in t, because the group is still in its register,
       and pops again in t+1 if it is ready and its group register is empty
       or its new group's port was not short in t.
