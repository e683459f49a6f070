--- a/model/mlb_model.sv
+++ b/model/mlb_model.sv
@@ -268,6 +268,7 @@
   logic [99:0]       out_event [PORTS];
   logic [2:0]        credit_q [PORTS];
   logic              blocked_q;
+  int                previous_free [PORTS];  // free credit of the cycle before
 
   // return
   logic [2:0]        inbound_count [PORTS];
@@ -306,6 +307,7 @@
   logic              capture_write;
   logic [31:0]       rdata_hold;
   logic [7:0]        lane_enable;
+  logic [3:0]        threshold;      // CONTROL [11:8]
   logic [12:0]       net_base;
   logic [12:0]       return_base;
   logic [5:0]        credit_limit [PORTS];
@@ -374,6 +376,7 @@
   logic [1:0]        select_bucket;
   logic [1:0]        bucket;
   logic              lane_ready;
+  logic              skip [LANES];
   logic              pop [LANES];
 
   logic              refill_issue;
@@ -690,6 +693,7 @@
       return_credit[port_index] = 1'b0;
       credit_owed[port_index] = 4'd4;
       credit_limit[port_index] = 6'd16;
+      previous_free[port_index] = 16;
     end
     blocked_q = 1'b0;
     core_state = CORE_IDLE;
@@ -698,6 +702,7 @@
     req_sync_first = 1'b0;
     req_sync_second = 1'b0;
     lane_enable = LANE_MASK;
+    threshold = '0;
     net_base = '0;
     return_base = '0;
     drop_word = '0;
@@ -790,9 +795,11 @@
         return_credit[port_index] <= 1'b0;
         credit_owed[port_index] <= 4'd4;
         credit_limit[port_index] <= 6'd16;
+        previous_free[port_index] <= 16;
       end
       blocked_q <= 1'b0;
       lane_enable <= LANE_MASK;
+      threshold <= '0;
       net_base <= '0;
       return_base <= '0;
       drop_word <= '0;
@@ -871,6 +878,7 @@
       for (int port_index = 0; port_index < PORTS; port_index++) begin
         port_free[port_index] = int'(credit_limit[port_index]) - int'(outstanding[port_index]);
         if (port_free[port_index] < 0) port_free[port_index] = 0;
+        previous_free[port_index] <= port_free[port_index];
       end
       for (int lane_index = 0; lane_index < LANES; lane_index++) lane_granted[lane_index] = 1'b0;
       for (int port_index = 0; port_index < PORTS; port_index++) begin
@@ -932,9 +940,15 @@
           end
         end
       end
+      // A nonzero threshold replaces the whole-queue stall. A lane is then skipped while its group waits in
+      // its group register and that group's port had fewer free credits than the threshold a cycle earlier.
       for (int lane_index = 0; lane_index < LANES; lane_index++) begin
         lane_ready = (int'(pop_valid[lane_index]) + int'(read_valid[lane_index]) + int'(mask_count[lane_index])) <= 2;
-        pop[lane_index] = select_valid && !blocked_q && fifo_count[lane_index][select_bucket] != 0 && lane_ready;
+        if (threshold == '0)
+          skip[lane_index] = blocked_q;
+        else
+          skip[lane_index] = group_valid[lane_index] && previous_free[group[lane_index].port] < int'(threshold);
+        pop[lane_index] = select_valid && !skip[lane_index] && fifo_count[lane_index][select_bucket] != 0 && lane_ready;
       end
 
       // REFILL ISSUE
@@ -1337,8 +1351,8 @@
             read_value = '0;
             if (capture_addr[1:0] == 2'b00) begin
               case (capture_addr)
-                16'h0000: read_value = {16'h4D4C, 8'(LANES), 8'h01};
-                16'h0004: read_value = {24'd0, lane_enable};
+                16'h0000: read_value = {16'h4D4C, 8'(LANES), 8'h02};
+                16'h0004: read_value = {20'd0, threshold, lane_enable};
                 16'h0008: read_value = {19'd0, net_base};
                 16'h000C: read_value = {19'd0, return_base};
                 16'h0040: read_value = {base, 13'd0, done_valid, grant_open, active};
@@ -1353,7 +1367,10 @@
               endcase
               if (capture_write) begin
                 case (capture_addr)
-                  16'h0004: lane_enable <= capture_wdata[7:0] & LANE_MASK;
+                  16'h0004: begin
+                    lane_enable <= capture_wdata[7:0] & LANE_MASK;
+                    threshold <= capture_wdata[11:8];
+                  end
                   16'h0008: net_base <= capture_wdata[12:0];
                   16'h000C: return_base <= capture_wdata[12:0];
                   default: begin
--- a/tb/mlb_tb.sv
+++ b/tb/mlb_tb.sv
@@ -330,6 +330,7 @@
   longint      reg_cycle;
   longint      cycle_limit;
   int          lanes;
+  int          seed;
   logic [31:0] random_state;
 
   // RESET CONTROL
@@ -373,6 +374,8 @@
   longint      last_return_cycle;
   longint      last_word_out_cycle;
   longint      last_due_accept_cycle;
+  int          port_events [PORTS];       // bit events shown on each gate-side port
+  logic [63:0] word_value [MAX_LANES][SLOTS];  // last value offered on each slot
 
   // GATE ARRAY
   int          outstanding [PORTS];
@@ -383,6 +386,7 @@
   int          credit_delay_min;
   int          credit_delay_max;
   bit          credit_hold [PORTS];
+  int          credit_release [PORTS];    // held credits to return in the next cycles
   int          in_credits [PORTS];
   int          credits_received [PORTS];
   return_t     returns [PORTS][$];
@@ -404,6 +408,7 @@
   int          ret_emits [MAX_LANES][SLOTS];
   bit          ret_touched [MAX_LANES][SLOTS];
   emitted_t    emitted_log [$];
+  int          word_events_seen;
 
   // CONSUMER
   int          consumer_percent;
@@ -452,6 +457,7 @@
   logic [12:0] net_base_known;
   logic [12:0] return_base_known;
   logic [7:0]  lane_enable_known;
+  logic [3:0]  threshold_known;
   int          credit_limit_known [PORTS];
   logic [63:0] map_known [MAX_LANES][SLOTS];
   logic [31:0] map_staged_low;
@@ -634,6 +640,7 @@
     net_base_known = '0;
     return_base_known = '0;
     lane_enable_known = 8'((1 << lanes) - 1);
+    threshold_known = '0;
     map_staged = 1'b0;
     map_staged_low = '0;
     expect_drop_word = 0;
@@ -654,6 +661,7 @@
       credits_received[p] = 0;
       returns[p].delete();
       credit_hold[p] = 1'b0;
+      credit_release[p] = 0;
     end
     for (int l = 0; l < MAX_LANES; l++)
       for (int s = 0; s < SLOTS; s++) begin
@@ -664,6 +672,7 @@
         seen_word[l][s] = '0;
         seen_trail[l][s].delete();
         map_known[l][s] = '0;
+        word_value[l][s] = '0;
         ret_events[l][s].delete();
         ret_state[l][s] = '0;
         ret_last[l][s] = '0;
@@ -692,9 +701,10 @@
   function automatic void apply_reg_write(logic [15:0] addr, logic [31:0] wdata);
     int lane;
     int slot;
-    if (addr == 16'h0004)
+    if (addr == 16'h0004) begin
       lane_enable_known = wdata[7:0] & 8'((1 << lanes) - 1);
-    else if (addr == 16'h0008)
+      threshold_known = wdata[11:8];
+    end else if (addr == 16'h0008)
       net_base_known = wdata[12:0];
     else if (addr == 16'h000C)
       return_base_known = wdata[12:0];
@@ -718,9 +728,9 @@
     if (addr[1:0] != 2'b00)
       return '0;
     if (addr == 16'h0000)
-      return {16'h4D4C, 8'(lanes), 8'h01};
+      return {16'h4D4C, 8'(lanes), 8'h02};
     if (addr == 16'h0004)
-      return {24'd0, lane_enable_known};
+      return {20'd0, threshold_known, lane_enable_known};
     if (addr == 16'h0008)
       return {19'd0, net_base_known};
     if (addr == 16'h000C)
@@ -737,10 +747,8 @@
       return 32'((expect_drop_map > 16'hFFFF) ? 16'hFFFF : expect_drop_map);
     if (addr == 16'h0050)
       return 32'((expect_drop_return > 16'hFFFF) ? 16'hFFFF : expect_drop_return);
-    if (addr >= 16'h1000) begin
+    if (addr >= 16'h1000 && int'(addr) < 16'h1000 + lanes * 16'h400) begin
       lane = int'((addr - 16'h1000) >> 10);
-      if (lane >= lanes)
-        return '0;
       return addr[2] ? map_known[lane][addr[9:3]][63:32] : map_known[lane][addr[9:3]][31:0];
     end
     return '0;
@@ -879,6 +887,7 @@
     if (measure_on)
       measured_events += count;
     events_seen += count;
+    port_events[port] += count;
     group_word = '0;
     for (int j = 0; j < count; j++) begin
       bit_bits = dut_gate_out_event[port][25 * j +: 25];
@@ -974,6 +983,7 @@
     emitted.value = value;
     emitted.delta = delta;
     emitted_log.push_back(emitted);
+    word_events_seen++;
   endfunction
 
   function automatic void check_returns_complete();
@@ -1198,11 +1208,13 @@
     // gate array, credits and returns
     for (int p = 0; p < PORTS; p++) begin
       count = 0;
-      if (!credit_hold[p])
-        while (count < 4 && credit_due[p].size() > 0 && credit_due[p][0] <= cycle) begin
-          void'(credit_due[p].pop_front());
-          count++;
-        end
+      while (count < (credit_hold[p] ? credit_release[p] : 4) && count < 4 && credit_due[p].size() > 0
+             && credit_due[p][0] <= cycle) begin
+        void'(credit_due[p].pop_front());
+        count++;
+      end
+      if (credit_hold[p])
+        credit_release[p] -= count;
       gate_out_credit[p] = 3'(count);
       outstanding[p] -= count;
       credits_given[p] += count;
@@ -1430,7 +1442,7 @@
     logic [31:0] id;
     wait_core_active();
     reg_access(1'b0, 16'h0000, '0, id);
-    if (id[31:16] != 16'h4D4C || id[7:0] != 8'h01 || id[15:8] < 8'd5 || id[15:8] > 8'd8)
+    if (id[31:16] != 16'h4D4C || id[7:0] != 8'h02 || id[15:8] < 8'd5 || id[15:8] > 8'd8)
       fail($sformatf("ID register reads %h", id));
     lanes = int'(id[15:8]);
     lane_enable_known = 8'((1 << lanes) - 1);
@@ -1658,6 +1670,7 @@
     window = 1200;
     tail = 150;
     bring_up();
+    write_threshold(8);
     return_every = 8;
     return_delay_min = 4;
     return_delay_max = 12;
@@ -2064,8 +2077,11 @@
   endtask
 
   // RUN: DELTA WINDOW, LATE EVENTS AND DROPS
+  localparam int BAD_LANE_FIELDS [4] = '{5, 7, 13, 15};
+
   task automatic run_window();
     int first;
+    int bad_lanes;
     logic [63:0] entry;
     bring_up();
     reg_write_word(16'h0008, 32'h0000_0155);
@@ -2094,6 +2110,14 @@
     send_word(0, 4, 7, random64(), first, 0);
     send_word(1, 4, 8, random64(), first, 0);
     send_raw_word(1, {net_base_known, 7'd0, 4'd9}, random64(), first);
+
+    // bad lane fields, whose low three bits name no lane at five lanes
+    bad_lanes = 0;
+    foreach (BAD_LANE_FIELDS[k])
+      if (BAD_LANE_FIELDS[k] >= lanes) begin
+        send_raw_word(k % 2, {net_base_known, 7'(12 + k), 4'(BAD_LANE_FIELDS[k])}, random64(), first);
+        bad_lanes++;
+      end
     send_raw_word(1, {13'd0, 7'd5, 4'd0}, random64(), first);
     send_word(1, 3, 10, random64(), first, 0);
     send_word(1, 0, 3, random64(), first, 0);
@@ -2122,7 +2146,7 @@
     late_while_done_pending(1'b0);
     late_while_done_pending(1'b1);
     final_checks();
-    check_counts(3, 5, 2, 2);
+    check_counts(3 + bad_lanes, 5, 2, 2);
   endtask
 
   // RUN: OVERFLOW SPILL AND REFILL
@@ -2235,6 +2259,10 @@
     // fields and read-only registers
     reg_write_word(16'h0004, 32'hFFFF_FFFF);
     reg_expect(16'h0004);
+    reg_write_word(16'h0004, 32'h0000_0A15);
+    reg_expect(16'h0004);
+    reg_write_word(16'h0004, 32'h0000_F5FF);
+    reg_expect(16'h0004);
     reg_write_word(16'h0008, 32'hFFFF_E001);
     reg_expect(16'h0008);
     reg_write_word(16'h0008, 32'h0000_1ABC);
@@ -2274,6 +2302,20 @@
     reg_expect(map_address(3, 4));
     reg_expect(map_address(3, 4) + 16'd4);
 
+    // Past the last lane's map (0x2400 to 0x2FFF at five lanes) a write changes nothing and a read
+    // returns 0. The MAP_LOW write there must not replace the staged low half, which the MAP_HIGH write
+    // of lane LANES - 1, slot 127 then commits.
+    entry = map_value(gate_base(lanes - 1, 127), 24, 3);
+    reg_write_word(map_address(lanes - 1, 127), entry[31:0]);
+    reg_write_word(map_address(lanes, 0), 32'hFFFF_FFFF);
+    reg_write_word(map_address(lanes, 0) + 16'd4, 32'h0000_0003);
+    reg_expect(map_address(lanes, 0));
+    reg_expect(map_address(lanes, 0) + 16'd4);
+    reg_expect(16'h2FFC);
+    reg_write_word(map_address(lanes - 1, 127) + 16'd4, entry[63:32]);
+    reg_expect(map_address(lanes - 1, 127));
+    reg_expect(map_address(lanes - 1, 127) + 16'd4);
+
     // a core reset between the two halves of a map write
     entry = map_value(gate_base(1, 5), 32, 1);
     reg_write_word(map_address(1, 5), entry[31:0]);
@@ -2283,6 +2325,7 @@
     reg_expect(map_address(1, 5));
     reg_expect(map_address(1, 5) + 16'd4);
     reg_expect(16'h0008);
+    reg_expect(16'h0004);
 
     // map writes and reads on a lane that is busy with words
     load_map(2, 10, 64, 2);
@@ -2739,6 +2782,7 @@
     longint stream_last;
     longint grant_at [$];
     bring_up();
+    write_threshold(8);
     for (int l = 0; l < lanes; l++)
       load_map(l, 3 + 8 * l, 64, l);
 
@@ -2886,41 +2930,487 @@
     check_counts(0, 0, 0, 0);
   endtask
 
-  // START
-  initial begin
-    int seed;
-    $timeformat(-9, 3, " ns", 12);
-    failed = 1'b0;
-    cycle = 0;
-    reg_cycle = 0;
-    cycle_limit = 40000;
-    lanes = MAX_LANES;
-    seed = 1;
-    void'($value$plusargs("seed=%d", seed));
+  // STEPPING B HELPERS
+  task automatic write_threshold(int value);
+    reg_write_word(16'h0004, {20'd0, 4'(value), lane_enable_known});
+    reg_expect(16'h0004);
+  endtask
+
+  // Offers a word that flips the lowest count bits of the slot's last value, so a slot already written
+  // once sends exactly count bit events.
+  function automatic void send_change_at(int port, int lane, int slot, int count, int delta, longint at);
+    word_value[lane][slot] = word_value[lane][slot] ^ ((count >= 64) ? {64{1'b1}} : ((64'd1 << count) - 64'd1));
+    send_word_at(port, lane, slot, word_value[lane][slot], delta, at);
+  endfunction
+
+  function automatic int events_on_ports(int first, int last);
+    int sum;
+    sum = 0;
+    for (int p = first; p <= last; p++)
+      sum += port_events[p];
+    return sum;
+  endfunction
+
+  task automatic count_events(int first, int last, int count, output int events);
+    int earlier;
+    earlier = events_on_ports(first, last);
+    wait_cycles(count);
+    events = events_on_ports(first, last) - earlier;
+  endtask
+
+  function automatic void expect_first_bit(string name, int lane, int slot, longint at);
+    if (seen_trail[lane][slot].size() == 0)
+      fail($sformatf("%s: no bit event of lane %0d slot %0d, expected one in cycle %0d", name, lane, slot, at));
+    else if (longint'(seen_trail[lane][slot][0].cycle) != at)
+      fail($sformatf("%s: first bit event of lane %0d slot %0d in cycle %0d, expected %0d", name, lane, slot,
+                     seen_trail[lane][slot][0].cycle, at));
+  endfunction
+
+  function automatic void forget_trails(int lane, int first, int last);
+    for (int s = first; s <= last; s++)
+      seen_trail[lane][s].delete();
+  endfunction
+
+  // RUN: OTHER LANES WHILE ONE PORT IS STARVED
+  // Port 0 loses its credits once the warm part of a workload stream has been accepted. Lane 0, the
+  // only lane on port 0, gets four more words, and each other lane keeps the workload's pace.
+  task automatic starved_window(int delta, string figure, output real rate);
+    int slot_of [MAX_LANES];
+    int gap [2];
+    int lane0_left;
+    int lane;
+    int port;
+    int changed;
+    int warm;
+    int stream;
+    int mark;
+    int events;
+    warm = 200;
+    stream = 800;
+    for (int l = 0; l < lanes; l++)
+      slot_of[l] = 3 + 8 * l;
+    sent_hold = 1'b1;
+    grant_limit = delta;
+    wait_grant(delta);
+    mark = accepted_count[0] + accepted_count[1];
+    gap[0] = 0;
+    gap[1] = 0;
+    lane0_left = 4;
+    for (int k = 0; k < warm + stream; k++) begin
+      lane = k % lanes;
+      port = k % 2;
+      changed = 4 * ((2 * lanes * (k + 1)) / 4 - (2 * lanes * k) / 4);
+      if (k >= warm && lane == 0) begin
+        if (lane0_left == 0) begin
+          gap[port]++;
+          continue;
+        end
+        lane0_left--;
+      end
+      word_value[lane][slot_of[lane]] = flip_bits(word_value[lane][slot_of[lane]], changed, 64);
+      send_word(port, lane, slot_of[lane], word_value[lane][slot_of[lane]], delta, gap[port]);
+      gap[port] = 0;
+    end
+    sent_hold = 1'b0;
+    while (accepted_count[0] + accepted_count[1] < mark + warm)
+      @(posedge core_clk);
+    credit_hold[0] = 1'b1;
+    wait_cycles(20);
+    count_events(1, lanes - 1, 200, events);
+    rate = real'(events) / real'((lanes - 1) * 200);
+    $display("FIGURE %s %0.3f", figure, rate);
+    if (engines_empty())
+      fail($sformatf("bench: the stream of delta %0d ended inside the window", delta));
+    credit_hold[0] = 1'b0;
+    wait_done(delta);
+  endtask
+
+  task automatic run_skip_starved();
+    real rate_t0;
+    real rate_t4;
+    bring_up();
+    for (int l = 0; l < lanes; l++)
+      load_map(l, 3 + 8 * l, 64, l);
+    next_grant = 700;
+    grant_limit = 700;
+    for (int l = 0; l < lanes; l++) begin
+      word_value[l][3 + 8 * l] = random64();
+      send_word(l % 2, l, 3 + 8 * l, word_value[l][3 + 8 * l], 700, 0);
+    end
+    wait_done(700);
+    starved_window(701, "other_lane_bit_events_per_cycle_t0", rate_t0);
+    write_threshold(4);
+    starved_window(702, "other_lane_bit_events_per_cycle_t4", rate_t4);
+    final_checks();
+    check_counts(0, 0, 0, 0);
+    if (rate_t0 >= 0.5)
+      fail($sformatf("other_lane_bit_events_per_cycle_t0 %0.3f: at T = 0 the whole queue must stall", rate_t0));
+    if (rate_t4 < 3.5)
+      fail($sformatf("other_lane_bit_events_per_cycle_t4 %0.3f is below 3.5", rate_t4));
+  endtask
+
+  // RUN: THRESHOLD, FREE CREDIT AND LIMITS
+  // Lane 1 is probed on port 2, lane 3 fills port 2 with outstanding events while its credits are held,
+  // and lane 4 brings a word on a port of its own.
+  localparam int PROBE_LANE = 1;
+  localparam int FILL_LANE = 3;
+  localparam int OTHER_LANE = 4;
+  localparam int PROBE_PORT = 2;
+  localparam int SIDE_PORT = 6;
+  localparam int OTHER_PORT = 5;
+  localparam int PROBE_SLOT = 20;     // lane 1 onto port 2
+  localparam int SIDE_SLOT = 21;      // lane 1 onto port 6
+  localparam int LATER_SLOT = 22;     // lane 1 onto port 6
+  localparam int EXTRA_SLOT = 23;     // lane 1 onto port 6
+  localparam int FILL_SLOT = 24;      // lanes 3 and 4 onto port 2
+  localparam int OTHER_SLOT = 25;     // lane 4 onto port 5
+
+  // Opens the next delta with port 2's credits held and sends one word of lane 3 that leaves held events
+  // outstanding on it. Returns the cycle in which the probe's first word is offered.
+  task automatic open_probe(string name, int held, output longint at);
+    open_delta(next_grant);
+    if (outstanding[PROBE_PORT] != 0 || credit_due[PROBE_PORT].size() != 0)
+      fail($sformatf("%s: bench: port %0d still has events outstanding", name, PROBE_PORT));
+    credit_hold[PROBE_PORT] = 1'b1;
+    send_change_at(0, FILL_LANE, FILL_SLOT, held, granted, grant_cycle + 2);
+    forget_trails(PROBE_LANE, PROBE_SLOT, EXTRA_SLOT);
+    forget_trails(OTHER_LANE, OTHER_SLOT, OTHER_SLOT);
+    at = grant_cycle + 24;
+  endtask
+
+  task automatic close_probe();
+    credit_hold[PROBE_PORT] = 1'b0;
+    credit_release[PROBE_PORT] = 0;
+    release_sent();
+  endtask
+
+  // Lane 1 takes a one-bit word onto port 2 in cycle h, whose group is in the group register and granted
+  // in h + 6 and shows in h + 7. Its next word, onto port 6, is taken in h + 4 and can first pop in h + 6.
+  // Popped then, its bit shows in h + 11, and after a skip in h + 6 it pops in h + 7 and shows in h + 12.
+  // A credit for port 2 may arrive in h + credit_at.
+  task automatic probe_grant_cycle(string name, int held, int credit_at, bit skipped);
+    longint h;
+    open_probe(name, held, h);
+    send_change_at(0, PROBE_LANE, PROBE_SLOT, 1, granted, h);
+    send_change_at(1, PROBE_LANE, SIDE_SLOT, 1, granted, h + 4);
+    if (credit_at >= 0) begin
+      wait_until(h + credit_at - 1);
+      credit_release[PROBE_PORT] = 1;
+    end
+    wait_until(h + 16);
+    expect_taken(name, 0, 1, h);
+    expect_taken(name, 1, 0, h + 4);
+    expect_first_bit(name, PROBE_LANE, PROBE_SLOT, h + 7);
+    expect_first_bit(name, PROBE_LANE, SIDE_SLOT, skipped ? h + 12 : h + 11);
+    close_probe();
+  endtask
+
+  // Lane 1's group of two bits waits on port 2 from h + 6 until two credits arrive in h + 20, and is
+  // granted in h + 22. Lane 1's next word (onto port 6) and a word of lane 4 (onto port 5) are taken in
+  // h + 8. A lane 1 word popped during the wait follows the group in h + 24, one held back pops in h + 23
+  // and shows in h + 28, and so does lane 4's word while the whole queue stalls, else it shows in h + 15.
+  task automatic probe_waiting(string name, int held, bit popped, bit stalled);
+    longint h;
+    open_probe(name, held, h);
+    send_change_at(0, PROBE_LANE, PROBE_SLOT, 2, granted, h);
+    send_change_at(0, PROBE_LANE, SIDE_SLOT, 1, granted, h + 8);
+    send_change_at(1, OTHER_LANE, OTHER_SLOT, 1, granted, h + 8);
+    wait_until(h + 19);
+    credit_release[PROBE_PORT] = 2;
+    wait_until(h + 32);
+    expect_taken(name, 0, 1, h);
+    expect_taken(name, 0, 2, h + 8);
+    expect_taken(name, 1, 0, h + 8);
+    expect_first_bit(name, PROBE_LANE, PROBE_SLOT, h + 23);
+    expect_first_bit(name, PROBE_LANE, SIDE_SLOT, popped ? h + 24 : h + 28);
+    expect_first_bit(name, OTHER_LANE, OTHER_SLOT, stalled ? h + 28 : h + 15);
+    close_probe();
+  endtask
+
+  // At T = 2 and a limit of 20, lane 1's group of four waits on port 2 behind 20 outstanding events. A
+  // limit raised to 23 leaves it waiting with 3 free, so lane 1 pops its next word. A limit lowered to 16,
+  // below the outstanding count, leaves no free credit and skips lane 1 again, and its word after that
+  // stays in the queue. Four credits in cycle a and four in a + 1 grant the group in a + 3. The popped
+  // word follows in a + 5, and the held word, popped in a + 4, shows in a + 9.
+  task automatic probe_limit();
+    string name;
+    longint h;
+    longint a;
+    name = "limit raised and lowered while lane 1 waits";
+    reg_write_word(16'h0010 + 16'(4 * PROBE_PORT), 32'd20);
+    open_probe(name, 20, h);
+    send_change_at(0, PROBE_LANE, PROBE_SLOT, 4, granted, h);
+    wait_until(h + 10);
+    reg_write_word(16'h0010 + 16'(4 * PROBE_PORT), 32'd23);
+    reg_expect(16'h0010 + 16'(4 * PROBE_PORT));
+    h = cycle + 4;
+    send_change_at(1, PROBE_LANE, SIDE_SLOT, 1, granted, h);
+    wait_until(h + 12);
+    reg_write_word(16'h0010 + 16'(4 * PROBE_PORT), 32'd16);
+    h = cycle + 4;
+    send_change_at(1, PROBE_LANE, LATER_SLOT, 1, granted, h);
+    wait_until(h + 12);
+    if (seen_trail[PROBE_LANE][PROBE_SLOT].size() != 0 || seen_trail[PROBE_LANE][SIDE_SLOT].size() != 0)
+      fail($sformatf("%s: lane 1 sent bit events while its group lacked credit", name));
+    a = cycle + 1;
+    credit_release[PROBE_PORT] = 8;
+    wait_until(a + 12);
+    expect_first_bit(name, PROBE_LANE, PROBE_SLOT, a + 4);
+    expect_first_bit(name, PROBE_LANE, SIDE_SLOT, a + 5);
+    expect_first_bit(name, PROBE_LANE, LATER_SLOT, a + 9);
+    close_probe();
+  endtask
+
+  // At T = 2, lanes 3 and 4 stream one-bit groups onto port 2, whose credits come back 12 cycles after
+  // each event. That keeps 14 events outstanding and 2 free, so neither lane is skipped while lane 1's
+  // group of four waits. Lane 1 is not skipped either and pops its next three words meanwhile, which
+  // follow the group one a cycle once the stream ends and the port grants it.
+  task automatic probe_stream();
+    string name;
+    longint last_small;
+    longint first_end;
+    longint shown;
+    longint taken;
+    name = "group of four at T = 2 behind a stream of small groups";
+    open_delta(next_grant);
+    credit_delay_min = 12;
+    credit_delay_max = 12;
+    forget_trails(PROBE_LANE, PROBE_SLOT, EXTRA_SLOT);
+    forget_trails(FILL_LANE, FILL_SLOT, FILL_SLOT);
+    forget_trails(OTHER_LANE, FILL_SLOT, FILL_SLOT);
+    for (int n = 0; n < 110; n++) begin
+      if (n == 40)
+        send_change_at(0, PROBE_LANE, PROBE_SLOT, 4, granted, grant_cycle + 2);
+      if (n == 50) begin
+        send_change_at(0, PROBE_LANE, SIDE_SLOT, 1, granted, grant_cycle + 2);
+        send_change_at(0, PROBE_LANE, LATER_SLOT, 1, granted, grant_cycle + 2);
+        send_change_at(0, PROBE_LANE, EXTRA_SLOT, 1, granted, grant_cycle + 2);
+      end
+      send_change_at(0, FILL_LANE, FILL_SLOT, 1, granted, grant_cycle + 2);
+      send_change_at(1, OTHER_LANE, FILL_SLOT, 1, granted, grant_cycle + 2);
+    end
+    while (seen_trail[PROBE_LANE][EXTRA_SLOT].size() == 0) begin
+      @(posedge core_clk);
+      if (cycle > grant_cycle + 2000)
+        fail($sformatf("%s: lane 1's words never left", name));
+    end
+    taken = taken_log[0][40];
+    wait_cycles(4);
+    last_small = longint'(seen_trail[FILL_LANE][FILL_SLOT][seen_trail[FILL_LANE][FILL_SLOT].size() - 1].cycle);
+    first_end = longint'(seen_trail[OTHER_LANE][FILL_SLOT][seen_trail[OTHER_LANE][FILL_SLOT].size() - 1].cycle);
+    if (first_end > last_small) begin
+      longint swap;
+      swap = first_end;
+      first_end = last_small;
+      last_small = swap;
+    end
+    if (seen_trail[PROBE_LANE][PROBE_SLOT].size() == 0)
+      fail($sformatf("%s: lane 1's group never left", name));
+    shown = longint'(seen_trail[PROBE_LANE][PROBE_SLOT][0].cycle);
+    if (first_end < taken + 60)
+      fail($sformatf("%s: bench: a stream ended %0d cycles after lane 1's word was taken", name, first_end - taken));
+    if (shown <= taken + 60 || shown > last_small + 8)
+      fail($sformatf("%s: lane 1's group, taken in cycle %0d, shows in cycle %0d, and the small groups end in %0d",
+                     name, taken, shown, last_small));
+    expect_first_bit(name, PROBE_LANE, SIDE_SLOT, shown + 1);
+    expect_first_bit(name, PROBE_LANE, LATER_SLOT, shown + 2);
+    expect_first_bit(name, PROBE_LANE, EXTRA_SLOT, shown + 3);
+    credit_delay_min = 0;
+    credit_delay_max = 0;
+    release_sent();
+  endtask
+
+  task automatic run_skip_threshold();
+    bring_up();
+    load_map(PROBE_LANE, PROBE_SLOT, 64, PROBE_PORT);
+    load_map(PROBE_LANE, SIDE_SLOT, 64, SIDE_PORT);
+    load_map(PROBE_LANE, LATER_SLOT, 64, SIDE_PORT);
+    load_map(PROBE_LANE, EXTRA_SLOT, 64, SIDE_PORT);
+    load_map(FILL_LANE, FILL_SLOT, 64, PROBE_PORT);
+    load_map(OTHER_LANE, FILL_SLOT, 64, PROBE_PORT);
+    load_map(OTHER_LANE, OTHER_SLOT, 64, OTHER_PORT);
+
+    // first words, which send every bit
+    next_grant = 600;
+    grant_limit = 600;
+    for (int s = PROBE_SLOT; s <= EXTRA_SLOT; s++)
+      send_change_at(0, PROBE_LANE, s, 64, 600, 0);
+    send_change_at(1, FILL_LANE, FILL_SLOT, 64, 600, 0);
+    send_change_at(1, OTHER_LANE, FILL_SLOT, 64, 600, 0);
+    send_change_at(1, OTHER_LANE, OTHER_SLOT, 64, 600, 0);
+    wait_done(600);
+    next_grant = 601;
+
+    probe_grant_cycle("T = 0, credit back in the grant cycle", 16, 4, 1'b0);
+    probe_waiting("T = 0, group of two against one free credit", 15, 1'b0, 1'b1);
+    write_threshold(1);
+    probe_grant_cycle("T = 1, one free credit in the cycle before the grant", 16, 3, 1'b0);
+    probe_grant_cycle("T = 1, no free credit in the cycle before the grant", 16, 4, 1'b1);
+    probe_waiting("T = 1, group of two against one free credit", 15, 1'b1, 1'b0);
+    probe_waiting("T = 1, group of two against no free credit", 16, 1'b0, 1'b0);
+    write_threshold(15);
+    probe_grant_cycle("T = 15, 15 free credits", 1, -1, 1'b0);
+    probe_grant_cycle("T = 15, 14 free credits", 2, -1, 1'b1);
+    write_threshold(2);
+    probe_limit();
+    probe_stream();
+    grant_limit = next_grant - 1;
+    wait_done(next_grant - 1);
+    final_checks();
+    check_counts(0, 0, 0, 0);
+  endtask
+
+  // STARVED PORT 0 WITH TRAFFIC ON THE OTHERS
+  localparam int STARVED_SLOT = 40;   // lane 0 onto port 0
+  localparam int FLOW_SLOT = 41;      // lane l onto port l
+
+  task automatic load_starved_maps();
+    load_map(0, STARVED_SLOT, 64, 0);
+    for (int l = 1; l < lanes; l++)
+      load_map(l, FLOW_SLOT, 64, l);
+  endtask
+
+  // first words, which send every bit, in a delta of their own
+  task automatic warm_starved_slots(int delta);
+    sent_hold = 1'b0;
+    grant_limit = delta;
+    send_change_at(0, 0, STARVED_SLOT, 64, delta, 0);
+    for (int l = 1; l < lanes; l++)
+      send_change_at(l % 2, l, FLOW_SLOT, 64, delta, 0);
+    wait_done(delta);
+  endtask
+
+  // Opens the delta with port 0's credits held. Lane 0 sends 20 bits onto it, so its fifth group waits
+  // for good: it blocks the queue at T = 0 and skips lane 0 at any other threshold. Two more lane 0 words
+  // come once the group waits, so lane 0 is ready with entries in its FIFO whenever the threshold
+  // changes. The other lanes then get count words of four changed bits, lanes 1 and 3 on word port 0 and
+  // lanes 2 and 4 on port 1.
+  task automatic open_starved(int delta, int count, output longint start);
+    sent_hold = 1'b1;
+    grant_limit = delta;
+    wait_grant(delta);
+    start = grant_cycle;
+    credit_hold[0] = 1'b1;
+    send_change_at(0, 0, STARVED_SLOT, 20, delta, start + 2);
+    send_change_at(0, 0, STARVED_SLOT, 4, delta, start + 24);
+    send_change_at(0, 0, STARVED_SLOT, 4, delta, start + 24);
+    for (int k = 0; k < count; k++)
+      send_change_at(k % 2, 1 + k % (lanes - 1), FLOW_SLOT, 4, delta, start + 8);
+  endtask
+
+  task automatic close_starved(int delta);
+    if (engines_empty())
+      fail("bench: the traffic on the other ports ended before the last check");
+    credit_hold[0] = 1'b0;
+    sent_hold = 1'b0;
+    wait_done(delta);
+  endtask
+
+  // Bit events of lanes 1 and up over 60 cycles, which must be none while the queue stalls and at least
+  // one a cycle while those lanes flow.
+  task automatic expect_flow(string name, bit flowing);
+    int events;
+    count_events(1, lanes - 1, 60, events);
+    if (flowing && events < 60)
+      fail($sformatf("%s: %0d bit events on ports 1 to %0d in 60 cycles, the other lanes must flow", name, events,
+                     lanes - 1));
+    if (!flowing && events != 0)
+      fail($sformatf("%s: %0d bit events on ports 1 to %0d in 60 cycles, the whole queue must stall", name, events,
+                     lanes - 1));
+  endtask
+
+  // RUN: THRESHOLD WRITES IN MID-TRAFFIC
+  task automatic run_skip_write();
+    longint start;
+    bring_up();
+    load_starved_maps();
+    next_grant = 800;
+    warm_starved_slots(800);
+    open_starved(801, 3000, start);
+    wait_until(start + 40);
+    expect_flow("T = 0 with port 0 starved", 1'b0);
+    write_threshold(4);
+    wait_cycles(4);
+    expect_flow("after a write of T = 4", 1'b1);
+    reg_expect(16'h0000);
+    write_threshold(9);
+    wait_cycles(4);
+    expect_flow("after a write of T = 9 over T = 4", 1'b1);
+    write_threshold(0);
+    wait_cycles(10);
+    expect_flow("after a write of T = 0 while lane 0 is blocked", 1'b0);
+    reg_expect(16'h0000);
+    close_starved(801);
+    final_checks();
+    reg_expect(16'h0004);
+    check_counts(0, 0, 0, 0);
+  endtask
+
+  // RUN: EACH RESET ALONE WITH A NONZERO THRESHOLD
+  task automatic run_skip_resets();
+    longint start;
+    logic [31:0] value;
+    int id;
+    bring_up();
+    load_starved_maps();
+    next_grant = 850;
+    warm_starved_slots(850);
+    write_threshold(6);
+    open_starved(851, 3000, start);
+    wait_until(start + 40);
+    expect_flow("T = 6 with port 0 starved", 1'b1);
+
+    // A register reset catches a write of T = 11, and CONTROL is read in the first cycle after it ends.
+    // The write is performed if the core side had taken it, so both values are allowed.
+    id = reg_next_id;
+    reg_next_id++;
+    reg_ops.push_back({1'b1, 16'h0004, {20'd0, 4'd11, lane_enable_known}, 32'(id)});
+    while (host_state != 1)
+      @(posedge core_clk);
+    wait_reg_cycles(1);
+    reg_reset_hold = 3;
+    while (reg_rst_n !== 1'b0)
+      @(posedge core_clk);
+    reg_access(1'b0, 16'h0004, '0, value);
+    if ((value[11:8] != 4'd6 && value[11:8] != 4'd11) || value[7:0] != lane_enable_known || value[31:12] != '0)
+      fail($sformatf("CONTROL reads %h after a register reset caught its write of T = 11 over T = 6", value));
+    threshold_known = value[11:8];
+    expect_flow("after the register reset", 1'b1);
+
+    // core reset in mid-traffic, with a read of CONTROL waiting for its end
+    if (engines_empty())
+      fail("bench: the traffic ended before the core reset");
+    core_reset_hold = 6;
+    wait_cycles(3);
+    id = reg_next_id;
+    reg_next_id++;
+    reg_ops.push_back({1'b0, 16'h0004, 32'd0, 32'(id)});
+    while (core_rst_n !== 1'b1)
+      @(posedge core_clk);
+    wait_core_active();
+    while (!reg_results.exists(id))
+      @(posedge core_clk);
+    if (reg_results[id] !== {24'd0, lane_enable_known})
+      fail($sformatf("CONTROL reads %h after a core reset, expected %h", reg_results[id], {24'd0, lane_enable_known}));
+    reg_expect(16'h0000);
+
+    // With T back at 0, the starved port stops every lane again.
+    load_starved_maps();
+    warm_starved_slots(851);
+    open_starved(852, 600, start);
+    wait_until(start + 40);
+    expect_flow("T = 0 after the core reset with port 0 starved", 1'b0);
+    close_starved(852);
+    final_checks();
+    check_counts(0, 0, 0, 0);
+  endtask
+
+  // BENCH STATE OF A CASE
+  // Every case starts from these settings, and from the same random state whichever case ran before it.
+  function automatic void restore_bench();
     random_state = 32'h2545_F491 ^ 32'(seed * 32'h9E37_79B9);
     if (random_state == 0)
       random_state = 32'h1;
-    test_name = "workload";
-    trace_from = 0;
-    trace_to = 0;
-    void'($value$plusargs("trace_from=%d", trace_from));
-    void'($value$plusargs("trace_to=%d", trace_to));
-    void'($value$plusargs("test=%s", test_name));
-
-    core_rst_n = 1'b0;
-    reg_rst_n = 1'b0;
-    core_reset_hold = 10;
-    core_reset_from = 0;
-    core_reset_until = 0;
-    core_reset_released = 1'b0;
-    reg_reset_hold = 4;
-    reg_reset_from = 0;
-    compare_core_on = 1'b0;
-    compare_reg_on = 1'b0;
-    armed_rdata = 1'b0;
-    traffic_checks = 1'b0;
-    scan_en = 1'b0;
-    scan_in = '0;
     for (int p = 0; p < 2; p++) begin
       word_in_valid[p] = 1'b0;
       word_in_net[p] = '0;
@@ -2930,6 +3420,7 @@
       accepted_count[p] = 0;
       previous_out_ready[p] = 1'b0;
       previous_out_word[p] = '0;
+      taken_log[p].delete();
     end
     for (int p = 0; p < PORTS; p++) begin
       gate_out_credit[p] = '0;
@@ -2940,21 +3431,13 @@
       overrun_left[p] = 0;
       overrun_event[p] = '0;
       last_in_credit_cycle[p] = 0;
+      port_events[p] = 0;
     end
-    reg_req = 1'b0;
-    reg_write = 1'b0;
-    reg_addr = '0;
-    reg_wdata = '0;
-    reg_next_id = 0;
-    host_state = 0;
-    host_wait = 0;
-    host_op = '0;
+    emitted_log.delete();
     seq_grant_valid = 1'b0;
     seq_grant_delta = '0;
     seq_done_ready = 1'b0;
     seq_sent = 1'b0;
-    word_number = 0;
-    events_seen = 0;
     next_grant = 0;
     grant_limit = -1;
     granted = 0;
@@ -3000,6 +3483,90 @@
     latency_on = 1'b0;
     latency_max = 0;
     latency_samples = 0;
+  endfunction
+
+  // A case after the first one starts from a core reset and a register reset applied together.
+  task automatic restart();
+    restore_bench();
+    reg_reset_hold = 4;
+    apply_core_reset(10);
+  endtask
+
+  task automatic run_case(string name);
+    case (name)
+      "workload":       run_workload();
+      "latency":        run_latency();
+      "starvation":     run_starvation();
+      "same_net":       run_same_net();
+      "window":         run_window();
+      "overflow":       run_overflow();
+      "registers":      run_registers();
+      "one_port":       run_one_port();
+      "returns":        run_returns();
+      "core_reset":     run_core_reset();
+      "reg_reset":      run_reg_reset();
+      "sequencer":      run_sequencer();
+      "queued_stream":  run_queued_stream();
+      "skip_starved":   run_skip_starved();
+      "skip_threshold": run_skip_threshold();
+      "skip_write":     run_skip_write();
+      "skip_resets":    run_skip_resets();
+      default:          fail($sformatf("unknown case %s", name));
+    endcase
+  endtask
+
+  // START
+  // +test takes one case or several separated by commas, each from its own reset.
+  initial begin
+    string cases [$];
+    int from;
+    $timeformat(-9, 3, " ns", 12);
+    failed = 1'b0;
+    cycle = 0;
+    reg_cycle = 0;
+    cycle_limit = 40000;
+    lanes = MAX_LANES;
+    seed = 1;
+    void'($value$plusargs("seed=%d", seed));
+    test_name = "workload";
+    trace_from = 0;
+    trace_to = 0;
+    void'($value$plusargs("trace_from=%d", trace_from));
+    void'($value$plusargs("trace_to=%d", trace_to));
+    void'($value$plusargs("test=%s", test_name));
+    from = 0;
+    for (int k = 0; k <= test_name.len(); k++)
+      if (k == test_name.len() || test_name[k] == ",") begin
+        cases.push_back(test_name.substr(from, k - 1));
+        from = k + 1;
+      end
+
+    core_rst_n = 1'b0;
+    reg_rst_n = 1'b0;
+    core_reset_hold = 10;
+    core_reset_from = 0;
+    core_reset_until = 0;
+    core_reset_released = 1'b0;
+    reg_reset_hold = 4;
+    reg_reset_from = 0;
+    compare_core_on = 1'b0;
+    compare_reg_on = 1'b0;
+    armed_rdata = 1'b0;
+    traffic_checks = 1'b0;
+    scan_en = 1'b0;
+    scan_in = '0;
+    reg_req = 1'b0;
+    reg_write = 1'b0;
+    reg_addr = '0;
+    reg_wdata = '0;
+    reg_next_id = 0;
+    host_state = 0;
+    host_wait = 0;
+    host_op = '0;
+    word_number = 0;
+    events_seen = 0;
+    word_events_seen = 0;
+    restore_bench();
     enter_core_reset();
     clear_core_state();
 
@@ -3017,25 +3584,16 @@
     join_none
 
     $display("run %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period_ns);
-    case (test_name)
-      "workload":      run_workload();
-      "latency":       run_latency();
-      "starvation":    run_starvation();
-      "same_net":      run_same_net();
-      "window":        run_window();
-      "overflow":      run_overflow();
-      "registers":     run_registers();
-      "one_port":      run_one_port();
-      "returns":       run_returns();
-      "core_reset":    run_core_reset();
-      "reg_reset":     run_reg_reset();
-      "sequencer":     run_sequencer();
-      "queued_stream": run_queued_stream();
-      default:         fail($sformatf("unknown run %s", test_name));
-    endcase
+    foreach (cases[k]) begin
+      if (k > 0)
+        restart();
+      cycle_limit = cycle + 40000;
+      $display("case %s from core cycle %0d", cases[k], cycle);
+      run_case(cases[k]);
+    end
     if (!failed) begin
       $display("%0d core cycles, %0d words accepted, %0d bit events checked, %0d word events checked",
-               cycle, accepted_count[0] + accepted_count[1], events_seen, emitted_log.size());
+               cycle, word_number, events_seen, word_events_seen);
       $display("FIGURE cycles %0d", cycle);
       $display("BENCH PASS");
     end
