--- a/rtl/mlb.sv
+++ b/rtl/mlb.sv
@@ -180,7 +180,7 @@
   logic [LANES-1:0]            group_grant;
   logic [LANES-1:0]            expander_busy;
   logic                        blocked;
-  logic [PORTS-1:0][6:0]       port_free;
+  logic [PORTS-1:0]            port_short;
   logic [LANES-1:0][2:0]       lane_port;
   logic                        ports_empty;
 
@@ -206,6 +206,8 @@
   logic [12:0]               return_base;
   logic [PORTS-1:0][5:0]     credit_limit;
   logic [LANES-1:0]          lane_enable;
+  logic [3:0]                threshold;
+  logic [3:0]                threshold_next;
   logic [LANES-1:0]          map_write_req;
   logic [LANES-1:0]          map_read_req;
   logic [6:0]                map_slot;
@@ -393,8 +395,10 @@
     .pop_slot        (pop_slot),
     .pop_value       (pop_value),
     .blocked         (blocked),
+    .group_valid     (group_valid),
     .lane_port       (lane_port),
-    .port_free       (port_free),
+    .port_short      (port_short),
+    .threshold       (threshold),
     .bucket_occupied (bucket_occupied),
     .lane_busy       (queue_lane_busy),
     .count_drop_word (count_drop_word),
@@ -486,11 +490,12 @@
     .group_port       (group_port),
     .group_grant      (group_grant),
     .credit_limit     (credit_limit),
+    .threshold_next   (threshold_next),
     .gate_out_valid   (gate_out_valid),
     .gate_out_event   (gate_out_event),
     .gate_out_credit  (gate_out_credit),
     .blocked          (blocked),
-    .port_free        (port_free),
+    .port_short       (port_short),
     .lane_port        (lane_port),
     .ports_empty      (ports_empty)
   );
@@ -551,6 +556,8 @@
     .return_base       (return_base),
     .credit_limit      (credit_limit),
     .lane_enable       (lane_enable),
+    .threshold         (threshold),
+    .threshold_next    (threshold_next),
     .map_write_req     (map_write_req),
     .map_read_req      (map_read_req),
     .map_slot          (map_slot),
--- a/rtl/mlb_crossbar.sv
+++ b/rtl/mlb_crossbar.sv
@@ -13,11 +13,12 @@
   input  logic [LANES-1:0][2:0]      group_port,
   output logic [LANES-1:0]           group_grant,
   input  logic [7:0][5:0]            credit_limit,
+  input  logic [3:0]                 threshold_next,
   input  logic [7:0][2:0]            gate_out_credit,
   output logic [7:0][3:0]            gate_out_valid,
   output logic [7:0][99:0]           gate_out_event,
   output logic                       blocked,
-  output logic [7:0][6:0]            port_free,
+  output logic [7:0]                 port_short,
   output logic [LANES-1:0][2:0]      lane_port,
   output logic                       ports_empty
 );
@@ -176,33 +177,24 @@
   assign ports_empty = gate_out_valid == '0;
 
   // OUTSTANDING EVENTS
-  // The counter and the free credit are formed for each group size ahead of the grant, which
-  // then only selects one of them. Credits beyond the outstanding count are dropped so that a
-  // misbehaving array cannot wrap the counter.
+  // The counter is formed for each group size ahead of the grant, which then only selects one
+  // of them. Credits beyond the outstanding count are dropped so that a misbehaving array cannot
+  // wrap the counter.
   logic [PORTS-1:0][6:0] outstanding_next;
-  logic [PORTS-1:0][6:0] free_next;
   logic [6:0]            outstanding_sum;
   logic [6:0]            after_count;
-  logic [6:0]            free_after;
 
   always_comb begin
     for (int p = 0; p < PORTS; p++) begin
       outstanding_next[p] = 7'd0;
-      free_next[p] = 7'd0;
       for (int c = 0; c <= 4; c++) begin
         outstanding_sum = outstanding[p] + 7'(c);
         if (outstanding_sum < 7'(credit_returned[p]))
           after_count = 7'd0;
         else
           after_count = outstanding_sum - 7'(credit_returned[p]);
-        if (after_count > {1'b0, credit_limit[p]})
-          free_after = 7'd0;
-        else
-          free_after = {1'b0, credit_limit[p]} - after_count;
-        if (granted_size[p][c]) begin
+        if (granted_size[p][c])
           outstanding_next[p] = outstanding_next[p] | after_count;
-          free_next[p] = free_next[p] | free_after;
-        end
       end
     end
   end
@@ -215,11 +207,20 @@
   end
 
   // STEPPING B STATE
+  // Each port's flag holds whether its free credit of the cycle before is below the threshold,
+  // so the select loop reads a flop. The flag is set from registers alone, clear of the grant.
+  logic [PORTS-1:0] port_short_next;
+
+  always_comb begin
+    for (int p = 0; p < PORTS; p++)
+      port_short_next[p] = free[p] < 7'(threshold_next);
+  end
+
   always_ff @(posedge clk) begin
     if (reset)
-      port_free <= '0;
+      port_short <= '0;
     else
-      port_free <= free_next;
+      port_short <= port_short_next;
   end
 
   always_ff @(posedge clk) begin
--- a/rtl/mlb_queue.sv
+++ b/rtl/mlb_queue.sv
@@ -33,12 +33,12 @@
   output logic [LANES-1:0][6:0]       pop_slot,
   output logic [LANES-1:0][63:0]      pop_value,
 
-  // Port and credit state kept beside the select loop for the stepping B skip rule.
+  // Flops read by the skip rule
   input  logic                        blocked,
-  /* verilator lint_off UNUSEDSIGNAL */
+  input  logic [LANES-1:0]            group_valid,
   input  logic [LANES-1:0][2:0]       lane_port,
-  input  logic [7:0][6:0]             port_free,
-  /* verilator lint_on UNUSEDSIGNAL */
+  input  logic [7:0]                  port_short,
+  input  logic [3:0]                  threshold,
 
   output logic [3:0]                  bucket_occupied,
   output logic [LANES-1:0]            lane_busy,
@@ -89,6 +89,10 @@
   logic [1:0]                       skid_has_target;
   logic [1:0]                       held_back;
   logic [7:0]                       enable_padded;
+  logic [7:0][3:0]                  fifo_room_padded;
+  logic [7:0][3:0]                  fifo_empty_padded;
+  logic [7:0][3:0]                  region_room_padded;
+  logic [7:0][3:0][1:0]             region_write_padded;
 
   // STORE DECISION
   logic [1:0]                       store_fifo;
@@ -108,6 +112,7 @@
 
   // SELECT LOOP
   logic [LANES-1:0]                 lane_has_entry;
+  logic [LANES-1:0]                 skip;
 
   // NEXT STATE
   logic [LANES-1:0][3:0][1:0]       fifo_count_next;
@@ -121,6 +126,17 @@
   always_comb begin
     enable_padded = '0;
     enable_padded[LANES-1:0] = lane_enable;
+    // A head beyond the lanes is bad and stores nothing, so what its lane's FIFO and region state read
+    // does not matter; eight entries, zero beyond the lanes, keep it defined for a proof against another
+    // netlist, which also tries states that the design never reaches.
+    fifo_room_padded = '0;
+    fifo_room_padded[LANES-1:0] = fifo_room;
+    fifo_empty_padded = '0;
+    fifo_empty_padded[LANES-1:0] = fifo_empty;
+    region_room_padded = '0;
+    region_room_padded[LANES-1:0] = region_room;
+    region_write_padded = '0;
+    region_write_padded[LANES-1:0] = region_write;
   end
 
   // HEAD DECODE
@@ -131,10 +147,10 @@
       slot[p] = head_net[p][10:4];
       bad[p] = lane_field[p] >= 4'(LANES) || head_net[p][23:11] != net_base || !enable_padded[lane[p]];
       has_target[p] = !bad[p] && !head_beyond[p];
-      target_room[p] = fifo_room[lane[p]][head_bucket[p]];
-      target_empty[p] = fifo_empty[lane[p]][head_bucket[p]];
-      target_region_room[p] = region_room[lane[p]][head_bucket[p]];
-      target_region_write[p] = region_write[lane[p]][head_bucket[p]];
+      target_room[p] = fifo_room_padded[lane[p]][head_bucket[p]];
+      target_empty[p] = fifo_empty_padded[lane[p]][head_bucket[p]];
+      target_region_room[p] = region_room_padded[lane[p]][head_bucket[p]];
+      target_region_write[p] = region_write_padded[lane[p]][head_bucket[p]];
     end
   end
 
@@ -272,7 +288,8 @@
           lane_has_entry[l] = 1'b1;
         end
       end
-      pop_valid[l] = lane_has_entry[l] && lane_ready[l] && !blocked;
+      skip[l] = threshold == 4'd0 ? blocked : group_valid[l] && port_short[lane_port[l]];
+      pop_valid[l] = lane_has_entry[l] && lane_ready[l] && !skip[l];
     end
   end
 
--- a/rtl/mlb_regs.sv
+++ b/rtl/mlb_regs.sv
@@ -24,6 +24,8 @@
   output logic [12:0]                 return_base,
   output logic [PORTS-1:0][5:0]       credit_limit,
   output logic [LANES-1:0]            lane_enable,
+  output logic [3:0]                  threshold,
+  output logic [3:0]                  threshold_next,
 
   output logic [LANES-1:0]            map_write_req,
   output logic [LANES-1:0]            map_read_req,
@@ -85,6 +87,8 @@
     .return_base       (return_base),
     .credit_limit      (credit_limit),
     .lane_enable       (lane_enable),
+    .threshold         (threshold),
+    .threshold_next    (threshold_next),
     .map_write_req     (map_write_req),
     .map_read_req      (map_read_req),
     .map_slot          (map_slot),
--- a/rtl/mlb_regs_core.sv
+++ b/rtl/mlb_regs_core.sv
@@ -23,6 +23,8 @@
   output logic [12:0]                 return_base,
   output logic [PORTS-1:0][5:0]       credit_limit,
   output logic [LANES-1:0]            lane_enable,
+  output logic [3:0]                  threshold,
+  output logic [3:0]                  threshold_next,
 
   output logic [LANES-1:0]            map_write_req,
   output logic [LANES-1:0]            map_read_req,
@@ -80,6 +82,10 @@
   logic        plain_write;
   logic [31:0] plain_rdata;
 
+  // MAP PORTS BY LANE
+  logic [7:0]       map_grant_padded;
+  logic [7:0][63:0] map_rdata_padded;
+
   // Not cleared by a core reset, so that an acknowledged access stays
   // acknowledged until the front end drops its request.
   mlb_sync #(.RESET_VALUE(1'b0)) request_synchronizer (
@@ -95,12 +101,22 @@
   assign map_hit = access_address >= MAP_START && 17'(access_address) < MAP_END && access_address[1:0] == 2'b00;
   assign plain_write = state == BUSY && access_write && !map_hit;
 
+  // Eight entries, so that every value of map_lane reads a defined one: a lane beyond the map has no
+  // grant and reads zero. No access reaches such a lane, since the map states follow only a hit in the
+  // map, but a proof against another netlist tries those states too.
+  always_comb begin
+    map_grant_padded = '0;
+    map_grant_padded[LANES-1:0] = map_grant;
+    map_rdata_padded = '0;
+    map_rdata_padded[LANES-1:0] = map_rdata;
+  end
+
   // PLAIN READ DATA
   always_comb begin
     plain_rdata = 32'd0;
     case (access_address)
-      16'h0000: plain_rdata = {16'h4D4C, 8'(LANES), 8'h01};
-      16'h0004: plain_rdata = 32'(lane_enable);
+      16'h0000: plain_rdata = {16'h4D4C, 8'(LANES), 8'h02};
+      16'h0004: plain_rdata = {20'd0, threshold, 8'(lane_enable)};
       16'h0008: plain_rdata = 32'(net_base);
       16'h000C: plain_rdata = 32'(return_base);
       16'h0040: plain_rdata = {base, 13'd0, done_valid, grant_open, active};
@@ -141,12 +157,12 @@
         end
       end
       MAP_WRITE: begin
-        if (map_grant[map_lane]) begin
+        if (map_grant_padded[map_lane]) begin
           state_next = ACK;
         end
       end
       MAP_READ: begin
-        if (map_grant[map_lane]) begin
+        if (map_grant_padded[map_lane]) begin
           state_next = MAP_DATA;
         end
       end
@@ -204,7 +220,7 @@
     end else if (state == BUSY && !map_hit) begin
       core_rdata <= plain_rdata;
     end else if (state == MAP_DATA) begin
-      core_rdata <= map_high ? map_rdata[map_lane][63:32] : map_rdata[map_lane][31:0];
+      core_rdata <= map_high ? map_rdata_padded[map_lane][63:32] : map_rdata_padded[map_lane][31:0];
     end
   end
 
@@ -227,6 +243,7 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       lane_enable <= '1;
+      threshold <= '0;
       net_base <= '0;
       return_base <= '0;
       for (int p = 0; p < PORTS; p++) begin
@@ -235,6 +252,7 @@
     end else if (plain_write) begin
       if (access_address == 16'h0004) begin
         lane_enable <= access_wdata[LANES-1:0];
+        threshold <= access_wdata[11:8];
       end
       if (access_address == 16'h0008) begin
         net_base <= access_wdata[12:0];
@@ -250,6 +268,16 @@
     end
   end
 
+  // NEXT-STATE THRESHOLD
+  // The threshold as it stands after this cycle, for the crossbar's port flags. A core reset
+  // clears those flags and needs no branch here.
+  always_comb begin
+    threshold_next = threshold;
+    if (plain_write && access_address == 16'h0004) begin
+      threshold_next = access_wdata[11:8];
+    end
+  end
+
   // COUNTER PULSES
   // The pulses come from deep in the lanes and the return steering, so they are registered before the
   // add. A counter therefore shows an event one cycle after its pulse.
