Stepping B with every out-of-range read defined
===============================================

Release 1.0 left stepping B open on the sign-off's equiv check, which found
``regs.core.core_rdata[0]`` different from the resynthesized netlist in
MAP_DATA with a lane beyond the map (runs/012). The RTL reads
``map_rdata[map_lane]`` past its five entries there, so the value is x, and
each synthesis picks its own. The rewrites in runs/012 changed the patched
RTL alone, while the ECO netlist kept the base synthesis's pick, so every
definition moved the difference to other bits. Here the RTL and the ECO
change together.

Reads without a value
---------------------

Synthesis of the release 1.0 patched copy warned of six arrays that can be read past
their end (seven reads, as map_grant is read in two states), and no other
source of x was found (see Stepping B in the plan):

.. code-block:: text

   mlb_regs_core.sv:209: this read of map_rdata can pass the end of [4:0]
   mlb_regs_core.sv:146: this read of map_grant can pass the end of [4:0]
   mlb_queue.sv:135-138: reads of fifo_room, fifo_empty, region_room, region_write

The patch pads each array to eight lanes with zero. To find what the ECO
must change, the padded copy was synthesized and compared with the release
1.0 ECO netlist, registers paired by name (run 040):

================================================ ===========================================
Patched RTL                                      Points that differ from the 1.0 ECO netlist
================================================ ===========================================
map_rdata and map_grant padded with zero         32: ``core_rdata[0]`` to ``[31]``
all six arrays padded with zero                  34: the same and ``queue.overflow.macro``
                                                 ``waddr_in[1]``, ``[0]``
region_write of lanes 5 to 7 read from lane 4    34, the same points
================================================ ===========================================

So the base netlist already has no grant for a lane beyond the map, and its
FIFO and region reads of a bad lane reach no register. Its picks for the map
read data and for the region row at the overflow array's write address are no
simple rule, so the ECO builds zero there:

- ``mlb_threshold`` takes all 32 read data flop inputs and loads zero in
  MAP_DATA with ``map_lane`` of 5 to 7 (28 cells more than before, 69 in all).
- ``mlb_spill_row`` zeroes write address bits [1:0] of the overflow array
  when bits [6:4], the lane, are 5 to 7 (three cells at the array's pins).
  The base's write address has 190 ps of setup slack on those pins.

Result
------

``make b-gds`` on commit 857f32d (run 041):

.. code-block:: text

   eco: mlb_threshold adds 69 cells under regs.core
   eco: mlb_skip_rule adds 283 cells under crossbar
   eco: mlb_spill_row adds 3 cells under queue
   eco: 355 cells placed, at most 23.00 um from their targets
   eco: -2 cells added by repair
   eco: 609 nets routed again
   routed slow  setup wns      0.3 ps  hold wns     20.0 ps
   swapped slow  setup wns      9.7 ps  hold wns     20.0 ps
   swapped fast  setup wns    134.4 ps  hold wns      5.9 ps

The repair removed two of the new buffers, and the threshold swap after
extraction moved one base cell to a faster threshold voltage in place. The
ECO netlist then equals the resynthesized netlist register by register, and
the sign-off's equiv and rtl checks pass when run alone (run 042):

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, assuming
   inputs held at constants: scan_en=0 ...
   PASS  rtl          7 of 7 items passed, 290 s
         note: not a full proof: 1 of 49199 compare points rest on 20000 random
         cycles (regs.core.drop_return_pulse[1])

The equiv run also failed its pending row, which nothing failed under any
more, and the row was removed. The first attempt succeeded, so the second
(copying each named register's next-state cone from the resynthesized
netlist) was not needed.

The project's own run
---------------------

``make b-equiv`` now proves the ECO netlist in two steps, as the sign-off
does: the stepping B synthesis against the patched RTL (exit 0 after 15 s),
then the ECO netlist against that synthesis with the registers paired by
name (exit 0 after 9 s). The one-step search of release 1.0 had to find the
register relation itself; it guessed at pairings (it suspected a base flop,
``sequencer_port.seq_grant_ready``, of holding its register's complement)
and left 2,860 registers unknown in the release run, which is why it ended without an
answer. With a copy of the release 1.0 ECO netlist in place of the new one,
the second step fails as it should:

.. code-block:: text

   diagnosis: points that differ, with registers paired by name or behaviour (34):
   queue.overflow.macro.waddr_in[1], queue.overflow.macro.waddr_in[0],
   regs.core.core_rdata[0]$_DFFE_PP_:data, regs.core.core_rdata[1]$_DFFE_PP_:data and 30 more
   eco: exit 1 after 6 s

Scan shift through all 16 chains, the four-state run and the routed target
checks pass on the new ECO layout (run 043).
