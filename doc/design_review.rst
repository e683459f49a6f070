============================
Canvasback-MLB design review
============================

The plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. They worked concrete cases
through it step by step, recomputed its budgets and reported only faults they
could show.

Rows 1 to 14 restate the findings of the architecture review
(*Canvasback-MLB design review of the architecture plan*, section Findings), in
its order. Rows 15 to 20 are the cases of a second review of the revised plan, rows 21 to 32 those of a third review of the specification after it took those fixes, and rows 33 and 34 come from the protocol models.
Rows 35 to 43 are the cases of a review of the stepping B change, given to a
fresh reviewer with only the requirements and the changed specification, rows
44 to 47 those of a review of the values that stepping B gives to reads past
the end of an array (specification, section Stepping B). Rows 48 to 52
restate findings 15 to 19 of the architecture review's section Review of the
1.25 GHz speed grade plan, with the grade's fixes (specification, section
1.25 GHz grade). Rows 53 to 56 restate findings 20 to 23 of its section Review
of the metal revision plan, with the metal revision's fixes (specification,
section Metal revision of the grade).
Every fix is in the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - Row
     - Case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A spilled event needed 88 bits against a 64-bit overflow row, so each
       spill took two writes. With both ports spilling in one cycle, four
       writes met one write port while both readys stayed high, and the
       workload's first writes fell into overflow and halved the word rate.
     - high
     - The net base is checked at ingress, a row holds one event with its slot
       in a flop side array, and one spill is taken a cycle (the older head
       first, the other waits in its head). The workload writes every slot
       before its window.
     - overflow (both ports spilling), workload
   * - 2
     - Delta G was granted with nothing queued. An event of G was accepted in
       cycle 0 and was in lane decode in cycle 1, when done(G) was reported
       and the window moved, so the event landed in the bucket of G+4 or was
       counted late.
     - high
     - Head and skid registers count as in flight for done. The base moves only
       with the done handshake, and a bucket write in that cycle uses the old
       base.
     - window, sequencer
   * - 3
     - Slot 5 bit 0 returned in cycle t, slot 9 in t+1 and slot 5 bit 1 in
       t+2. The write-back of the first run and the read for the third event
       met on one edge, the read returned the old word, and bit 0 was lost.
     - high
     - The last written slot and word are held and forwarded into the merge,
       inside the one-cycle loop.
     - returns (A, B, A and A, idle, A)
   * - 4
     - Two runs of one word in lane 0 went to word_out0 and word_out1 in round
       robin. With word_out0 held, the second event was accepted before the
       first.
     - high
     - Each lane is tied to one word output, even lanes to port 0 and odd
       lanes to port 1.
     - returns (with word_out ready held low)
   * - 5
     - A core reset reloaded port 3's counter to the limit with 10 events
       outstanding, and the port later counted 26 credits against a 16-entry
       buffer. Inbound buffers were flushed without returning credits, a limit
       written after the reset was never loaded, and a limit below 4 never
       covered a group.
     - high
     - The core reset is the link reset, so the gate array's side is reset with
       it. Each port counts outstanding events from zero against the current
       limit, which lies between 16 and 63.
     - core_reset, registers (limit below 16)
   * - 6
     - With delta 5000 granted and the sequencer waiting for its done, a core
       reset cleared the window. Every event stamped 5000 then fell beyond it,
       and done(5000) never came.
     - high
     - The sequencer's state is reset with the core reset and it grants its
       open delta again. The word ports wait for the sweep and for that grant.
     - core_reset
   * - 7
     - A register reset cleared the held address and data just before the core
       side sampled them under a request it had already seen. A core reset
       between a map entry's two writes cleared the staging word, and the high
       write committed a zero low half.
     - high
     - Only the handshake flops are reset. A high-half write commits only if a
       low half was staged since the last core reset.
     - reg_reset (request in flight), core_reset (reset between the two
       halves)
   * - 8
     - Returns of delta 7 still in the bridge when delta 8 was granted went out
       stamped 9, and done ignored the return path.
     - high
     - The return tag carries the low two bits of the evaluated delta, a run
       ends when they change, and seq_idle shows that nothing is held on
       either path.
     - returns (delta bits change), sequencer
   * - 9
     - The latency table claimed two spare cycles. Registers close cycles 0 to
       6, so the first valid shows in cycle 7, and two more cycles give 9.
     - medium
     - The plan states one spare cycle and where a stage can be removed.
     - latency
   * - 10
     - With overflow regions shared by all lanes, lane 0 blocked for credit
       with its entries at the head of a region kept lane 3 from refilling,
       which is the whole-queue stall that stepping B removes.
     - medium
     - Each lane and bucket has its own region of four rows, refilled in round
       robin over the lanes.
     - overflow, starvation
   * - 11
     - Eight ports of four slots carry 32 events a cycle, against 36 needed at
       9 lanes. At 7 lanes, words of 16 changed bits need 32 a cycle against
       28.
     - medium
     - LANES stays at most 8, and the workload's words change a multiple of
       four bits, 2 x LANES on average.
     - workload
   * - 12
     - The plan's own storage comes to 16,000 to 18,000 flops. 13,000 SDFH
       flops alone left 0.064 um2 for every other cell, and 140 x 196 um would
       sit at 72%. The macro inputs' hold buffers add several thousand cells.
     - medium
     - The estimate is 12,000 um2 of cells and about 151 x 211 um, replaced by
       the first placement, with LANES set on placed cells.
     - layout run (utilization in the floorplan check)
   * - 13
     - Side by side, lane 0's value store faced the back of lane 1's, and its
       144 signal pins and hold buffers had to fit a narrow gap, with the
       wires climbing to M6.
     - medium
     - Each pair of value stores and of shadows is mirrored around its logic.
     - layout run (macro orientation in the floorplan check, router DRC)
   * - 14
     - Every lane's 107-bit group and the inbound heads crossed mid-height,
       about 1,100 vertical wires against an 11 um column.
     - medium
     - Groups travel as the gate net base with four indices (60 wires), the
       additions happen after the port multiplexer, and the column keeps 21 um
       of routing width.
     - layout run (global route overflow in the column)
   * - 15
     - Events queued for the next delta held seq_idle low, so the sequencer
       never granted that delta, and the quadrants deadlocked.
     - high
     - seq_idle ignores events for deltas later than the granted one. The
       bench's sequencer waits for seq_idle.
     - sequencer
   * - 16
     - A delta could be reported done before the engines had sent its events,
       right after the first grant or when both engines paused.
     - high
     - The new seq_sent input. Done needs it high, sampled after the grant.
     - sequencer
   * - 17
     - The gate array held four inbound credits while the bridge swept its
       memories and could not take events, so bits were lost and the port hung.
     - high
     - Inbound credits start at zero, and the bridge sends four on each
       gate_in credit output when the sweep ends.
     - core_reset
   * - 18
     - After a core reset a gate net left at 1 could never be driven to 0, and
       the return side had the same fault.
     - high
     - First-use bits a slot in each direction. The first outbound word sends
       every bit within its width, and the first return run always emits.
     - core_reset (first-use words both ways)
   * - 19
     - A newer event on word port 0 could pass an older event for the same net
       that waited on port 1, when both had to spill.
     - high
     - Events are served in acceptance order across the ports, with port 0
       first only for events accepted in the same cycle. The order holds for
       skid registers and for heads that both wait.
     - same_net
   * - 20
     - After a register reset, a new request could corrupt an access that the
       core side was still finishing.
     - medium-high
     - A synchronized busy level from the core side, reset to busy in the
       register domain. The front end takes no request until it reads low.
     - reg_reset
   * - 21
     - Returns of one slot with two delta tags back to back: the second run
       started from a shadow word read before the first run was written, so
       the first run's bits were lost.
     - high
     - A new run on the slot of the run that ends in the same cycle starts from
       that run's word, ahead of the last written word and the read data.
     - returns (one slot, two tags back to back)
   * - 22
     - The last return of a delta reached gate_in in cycle a while seq_idle,
       computed from cycle a, still read high in a+1, so a sequencer could
       grant the next delta with a return still in flight.
     - medium
     - No logic change. The interface states that the gate array counts as
       drained only from the second cycle after its last gate_in valid to the
       bridge, and the testbench sequencer keeps that rule.
     - sequencer
   * - 23
     - A register access caught by a core reset either completed with its
       write wiped or ran again after the sweep, depending on where a reg_clk
       edge fell, so the outcome could not be predicted.
     - medium
     - The core side keeps its acknowledge state through a core reset until
       the request falls. An access that reached the acknowledge completes,
       and one that had not runs again after the sweep.
     - core_reset (access in flight)
   * - 24
     - The four initial inbound credits shared the one-bit credit output with
       the credit of the first event to leave, so one credit was lost.
     - medium
     - Each port counts the credits it owes and sends one a cycle.
     - core_reset, sequencer
   * - 25
     - A return that arrived after a core reset but before the first grant was
       stamped against a granted delta of zero.
     - medium
     - The four initial credits go out only once the bridge is active and the
       first grant has set the window base.
     - core_reset
   * - 26
     - A delta change inside the measured window costs about eight idle cycles
       at the gate ports, so the throughput figure holds only within one delta.
     - medium
     - No logic change. The sustained workload measures inside one granted
       delta, the specification states the cost of a delta change and of words
       queued before their grant, and the requirement is listed as missed
       outside one delta.
     - workload, queued_stream
   * - 27
     - The flop count and cell area were underestimated.
     - medium
     - Trial synthesis counted 22,825 flops and 114,723 cells at eight lanes.
       LANES is set to 5 (75,645 cells), and the outline is derived from the
       synthesized area.
     - first synthesis and placement runs
   * - 28
     - The request, acknowledge and busy levels into their first synchronizer
       stage fail a plain setup check between the clocks by about 15 ps.
     - medium
     - Every path between reg_clk and core_clk carries a 900 ps maximum delay
       without clock latency and no hold check, synchronizer inputs included.
       No clock groups are used.
     - early sign-off (constraints)
   * - 29
     - seq_grant_ready could be read as the registered condition of the same
       cycle, which lets a second grant in.
     - low
     - The ready is a register loaded from the next state, low in the cycle
       after a grant.
     - sequencer
   * - 30
     - Round-robin reset values and the gate_out credit encoding were open.
     - low
     - Every pointer starts at the lowest index, and gate_out{p}_credit is a
       binary count from 0 to 4.
     - one_port, starvation
   * - 31
     - A first-use word after a core reset sends bits that did not change, and
       a first return run can emit a word that the returns did not change.
     - low
     - Kept, since resynchronizing the gate array and the engines after a link
       reset needs it. The specification states this exception to the
       change-only rule.
     - core_reset
   * - 32
     - Scan chains that mix reg_clk and core_clk flops have no defined phase
       between the two shift clocks.
     - low
     - The reg_clk flops get a chain of their own, so no chain crosses
       domains. Chain lengths are balanced over the other fifteen.
     - scan stitching (not built yet)
   * - 33
     - Found by the queue's protocol model: while done(G) was pending, an
       event stamped G on one port waited at its port, and a later event of
       the same net stamped G+1 on the other port was stored first, so the net
       ended at the older value. It needs engines that break the seq_sent
       promise.
     - low
     - While done is pending, an event at or before the base is stored at once
       as late, in the bucket of the delta after the granted one.
     - protocol model (queue), window
   * - 34
     - Found by the message model: a gate array that returns credits only at
       the end of a delta, or that keeps its outbound buffer or credits across
       a link reset, deadlocks the port or overruns the buffer.
     - medium
     - No logic change. The interface states both duties of the gate array.
     - protocol model (messages)

   * - 35
     - The base RTL registers each port's free credit for the next cycle, but
       nothing reads that register, so synthesis removes its 48 flops and
       their subtractors. Stepping B as first written read it, and the ECO
       would have had to rebuild it (about 210 cells) beside the rule itself.
     - high
     - Stepping B adds one flop a port, set when the port's free credit is
       below the next-state threshold. The rule reads only flops. The free
       credit is the grant's figure one cycle late, because a flag formed from
       the next-state count would hang a comparator on the outstanding
       update, which ends 57 ps before the clock on the routed base.
     - stepping B bench (skip_threshold), ECO cell count
   * - 36
     - A lane is skipped while its group register holds a group for a short
       port, and not once that group has been granted. It then pops up to
       three events at zero free credit, against the first text, which said
       that it pops again only when returned credit reaches T.
     - medium
     - The rule and the interface say exactly that: skipped while the group
       register holds a group whose port is short, the grant cycle included.
       An empty group register is never skipped.
     - skip_threshold
   * - 37
     - With T = 2, a lane's group of four waits while other lanes' single
       events keep its port at two free credits. The wait has no bound while
       that traffic lasts, where the base revision stops every lane.
     - medium
     - No logic change, since the rule is the requirement's. The
       specification states that the wait has no bound at any T from 1 to
       15, since a lane with an empty group register is never skipped, and
       recommends T from 4 to 8 for full rate only.
     - skip_threshold (T = 2 with small groups streaming)
   * - 38
     - A starved lane fills its FIFO and region within about 15 cycles of
       workload traffic, its next head then stops its word port, and the
       other lanes stall as well, so a long starvation run shows no
       difference between the revisions.
     - medium
     - The bound is stated. skip_starved gives the starved lanes at most six
       more events and measures a fixed window, with pass figures for both
       thresholds.
     - skip_starved
   * - 39
     - With T = 9 at the minimum limit of 16, every lane is skipped whenever
       its group waits, and the workload reaches about 2.9 bit events a lane
       and cycle. A stepping B workload at T = 0 shows nothing.
     - medium
     - Full rate is stated for T up to the limit minus 8. The stepping B
       workload runs at T = 8 and must reach the base revision's figures.
     - workload (stepping B)
   * - 40
     - T shares CONTROL with lane_enable, so software that writes lane_enable
       alone clears T.
     - low
     - Software writes CONTROL with a read-modify-write, as the
       specification and the integration notes say.
     - skip_write
   * - 41
     - The register run writes all ones to CONTROL and expects 0x1F, which
       sets T = 15 in stepping B.
     - low
     - The stepping B bench expects T in the readback.
     - registers (stepping B)
   * - 42
     - The first text took the free credit from a register worked out with
       the previous cycle's limit, which differs from the grant's figure in
       the cycle after a CREDIT_LIMIT write.
     - low
     - The rule uses the grant's figure one cycle late in every case (row
       35), so a limit write counts for the grant from w+1 and for the rule
       from w+2, as the specification states.
     - skip_threshold (limit raised and lowered)
   * - 43
     - Software could tell the revisions apart only by writing T, which
       changes the rule of a running bridge, and the stepping B chain
       lengths were not given.
     - low
     - ID bits [7:0] read 0x02 in stepping B. The integration notes give both
       revisions' chain lengths.
     - skip_write, scan shift simulation of stepping B
   * - 44
     - No run accessed 0x2400 to 0x2FFF, the only addresses whose bits
       [12:10] give lanes 5 to 7. With the map's end moved to 0x3000, a read
       of 0x2400 enters MAP_READ for lane 5, whose grant is now defined as
       never, and the register port hangs, yet every run passed.
     - medium
     - The stepping B register run writes 0x2400 and 0x2404 between the
       halves of a map write, reads 0x2400, 0x2404 and 0x2FFC (zero) and
       then checks that the staged half was kept. With the end at 0x3000 it
       fails on reg_ack.
     - registers (stepping B)
   * - 45
     - The bench expected a map entry for any address from 0x1000 with bits
       [1:0] not zero, where the RTL, the model and the interface read zero.
       A read of 0x1001 failed against a correct design.
     - low
     - Every bench returns zero for such addresses, and the registers run
       of the base and of stepping B reads 0x1001, 0x1006 and 0x0016. A map
       hit or a credit limit decode that ignores bits [1:0] fails it.
     - registers (base and stepping B)
   * - 46
     - The queue's reads of a bad lane are reached by lane fields 13 to 15
       too, since the index is the field's low three bits, and by the head
       held after such an event. No run sent a field other than 9.
     - low
     - The specification names both. The stepping B window run sends fields
       5, 7, 13 and 15, and each is dropped and counted.
     - window (stepping B)
   * - 47
     - Synthesis warns of six arrays, but map_grant is read in two states,
       so the frozen RTL has seven open reads.
     - low
     - The specification says so. The padded copy gives no such warning.
     - stepping B synthesis
   * - 48
     - At 800 ps with a 360 ps budget, seq_done_ready into the ingress's
       window class arrives at 1,072 ps against 1,033 ps required (-39 ps),
       and word_in1_delta[2] fails by 38 ps. The RTL already classifies each
       head against both window bases, but synthesis put the done handshake
       ahead of 15 cells, and the word path carries a 161 ps borrow chain of
       the delta's decrement. Moving the ingress trades one path for the
       other, since the two pin groups lie 70 to 100 um apart.
     - high
     - The sequencer port holds granted + 1 and the upper bits + 1 of both
       window bases in flops, loaded from their next values. The delta's
       upper bits are compared with them instead of decremented, the late
       compare is a four-level tree, and the done handshake selects last at
       the class flops.
     - runs 054 to 056 (run record: where the time goes at 800 ps)
   * - 49
     - The locked bench compares word_in ready, gate_out valid and event,
       gate_in credit, seq_done_valid and seq_idle with the model in every
       cycle. A stage that moves the first gate_out valid from cycle 7 to 8
       fails every run on its first event, and a stage ahead of the window
       class misclassifies an event held across a done handshake.
     - high
     - No stage is added. Both RTL changes are cycle for cycle the same at
       every port, and the latency stays 7 cycles.
     - stepping B bench on the grade's copy, lockstep bench and its self-test
   * - 50
     - The plan counted only the select loop's own registers (+160.6 ps at
       900 ps). The store path (+85.8 ps at 900 ps) comes to about -14 ps at
       800 ps, and stepping B's group register through the skip rule into the
       pop (+62.4 ps) to about -38 ps. The base report lists only its 30
       worst endpoints.
     - high
     - The grade starts from stepping B at 800 ps with every setup endpoint
       listed by class. Every path into the select loop passed there
       (+59.3 ps at global route), so no change was needed.
     - run 054 (run record: where the time goes at 800 ps), endpoint classes
       of every grade run
   * - 51
     - gate_in7_valid into entry_valid[31] takes 218 ps from pin to D, 65 ps
       of it hold buffers on a shared net, and comes to about -19 ps at
       520 ps. Pulling the port flops' clock leaf earlier buys no setup,
       because the budgets count from the mean arrival. A leaf X ps early
       gains X ps of hold and loses X ps of setup, and past 30 ps it fails
       the sign-off's port register check.
     - high
     - No change was needed, since the starting run showed +10.1 ps for
       gate_in into the return path at global route. The specification's
       point on the clock leaf stands as the reason not to move the port
       flops' leaves.
     - run 054 (run record: where the time goes at 800 ps), port register
       skew in the grade's sign-off
   * - 52
     - The gate-side budget was scaled with the period, yet the flight across
       the die does not shrink. Kept in picoseconds, the 585 ps outside share
       leaves the block 215 ps, less than the 218 ps that the base's gate_in
       path takes before uncertainty and setup.
     - medium
     - A decision of the specification, not a relaxation of the base. The
       chip's 1.25 GHz variant keeps every block's share of the cycle, so
       the gate array meets its 65%, flight included, on its own side of the
       pins, and the grade's limits hold 520 and 360 ps.
     - sdc check of the grade's sign-off
   * - 53
     - SDFHx1 has CLK, D, SE, SI and QN only, and the crossbar's flag flops
       are SDFH too. Built on the nets that exist as
       NOR2(NOR2(QN_self, QN_flag), reset), D is !reset & (!bit | !flag), so
       after a core reset at T = 0 all eight bits read 1 from the second
       cycle with no port short.
     - medium
     - Each bit is built on QN: an inverter gives its true level q (which
       also drives the read wire), an AO21 forms q & clear_n | no_free, and
       an inverter and a NOR2 with the reset give D. The flop keeps the
       register's level, five cells of one cluster a bit.
     - make m1-equiv and the sign-off's equiv and rtl checks on the ECO
       netlist, the bench's credit-empty runs
   * - 54
     - Bits cleared only by a core reset cannot serve one test after
       another. Test A starves port 2, and STATUS[10] still reads 1 through
       test B, and the only clear is the quadrant's link reset, which also
       resets T, the limits and the bases and sweeps every map entry.
     - medium
     - A core-side write to STATUS clears all eight bits, with a set in the
       same cycle winning, through one strobe from the register core
       broadcast to the eight clusters.
     - the bench's STATUS clear run, the lockstep bench's expected
       STATUS values
   * - 55
     - Bits tied to the skip rule's flag never set at T = 0, and read short
       for a busy port at T = 15. port_short is free credit below T, so
       with port 0's credits withheld at T = 0 the whole queue stalls and
       STATUS[8] reads 0, while at T = 15 one 2-event group in flight sets
       the bit with no group waiting.
     - medium
     - The bits record that the port had no free credit, the crossbar's
       covers[p][0] low, which does not depend on T.
     - the bench's credit-empty runs at T = 0 and T = 4
   * - 56
     - New flops with spare names cannot be paired by either equivalence
       route. The two-step proof pairs registers by name, and the ECO
       netlist holds 8 used and 64 unused spare flops against 8 RTL-named
       registers in the resynthesis. The one-step proof of an ECO netlist
       against the RTL is the project's recorded failure (release 1.0, exit
       2 after about 500 s).
     - high
     - The used spare flops take the resynthesis's register names and keep
       its polarity, and the paired proof reads a copy of the ECO netlist
       without the 64 unused spare flops, which drive nothing.
     - make m1-equiv (synthesis against the RTL, then the ECO netlist
       against the synthesis, registers paired by name)

The architecture review's smaller points are fixed as well: a register map
access takes the map port only in a cycle with no map read due, the flow takes
the SDF and ICG cells off the platform's don't-use list, and the macro halos are
set for each side instead of the stock 10 um.
