// Delta-bucket event queue with per-lane flop FIFOs, overflow regions and the one-cycle select loop.
module mlb_queue #(
  parameter int LANES = 8
) (
  input  logic                        clk,
  input  logic                        reset,

  input  logic [1:0]                  head_valid,
  input  logic [1:0][23:0]            head_net,
  input  logic [1:0][63:0]            head_value,
  input  logic [1:0]                  head_late,
  input  logic [1:0]                  head_beyond,
  input  logic [1:0][1:0]             head_bucket,
  input  logic                        head_first,
  output logic [1:0]                  head_taken,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][23:0]            skid_net,      // the slot is not needed before the event reaches the head
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]                  skid_beyond,
  input  logic [1:0][1:0]             skid_bucket,
  input  logic [1:0]                  skid_older,

  input  logic [12:0]                 net_base,
  input  logic [LANES-1:0]            lane_enable,

  input  logic [1:0]                  base_bucket,
  input  logic                        grant_open,
  input  logic [3:0]                  bucket_eligible,

  input  logic [LANES-1:0]            lane_ready,
  output logic [LANES-1:0]            pop_valid,
  output logic [LANES-1:0][6:0]       pop_slot,
  output logic [LANES-1:0][63:0]      pop_value,

  // Port and credit state kept beside the select loop for the stepping B skip rule.
  input  logic                        blocked,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES-1:0][2:0]       lane_port,
  input  logic [7:0][6:0]             port_free,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [3:0]                  bucket_occupied,
  output logic [LANES-1:0]            lane_busy,
  output logic [1:0]                  count_drop_word,
  output logic [1:0]                  count_late_word
);

  localparam int SIDE_ROWS = LANES * 16;
  localparam int LANE_WIDTH = 3;

  // FIFO STATE
  logic [LANES-1:0][3:0][1:0]       fifo_count;
  logic [LANES-1:0][3:0]            fifo_read;
  logic [LANES-1:0][3:0]            fifo_write;
  logic [LANES-1:0][3:0][1:0][6:0]  fifo_slot;
  logic [LANES-1:0][3:0][1:0][63:0] fifo_value;

  // REGION STATE
  logic [LANES-1:0][3:0][2:0]       region_count;   // includes a row whose refill is in flight
  logic [LANES-1:0][3:0][1:0]       region_read;
  logic [LANES-1:0][3:0][1:0]       region_write;
  logic [6:0]                       side_slot [SIDE_ROWS];

  // REFILL STATE
  logic                             refill_valid;
  logic [LANE_WIDTH-1:0]            refill_lane;
  logic [1:0]                       refill_bucket;
  logic [LANE_WIDTH-1:0]            last_refill_lane;
  logic [63:0]                      refill_value;
  logic [6:0]                       refill_slot;

  // STORE FLAGS
  // Registered per lane and bucket from next-state counts, so the store decision reads flops.
  logic [LANES-1:0][3:0]            fifo_room;      // region empty and a FIFO entry free
  logic [LANES-1:0][3:0]            fifo_empty;     // region empty and both FIFO entries free
  logic [LANES-1:0][3:0]            region_room;    // fewer than four rows

  // HEAD DECODE
  logic [1:0][3:0]                  lane_field;
  logic [1:0][LANE_WIDTH-1:0]       lane;
  logic [1:0][6:0]                  slot;
  logic [1:0]                       bad;
  logic [1:0]                       has_target;
  logic [1:0]                       target_room;
  logic [1:0]                       target_empty;
  logic [1:0]                       target_region_room;
  logic [1:0][1:0]                  target_region_write;
  logic [1:0]                       skid_has_target;
  logic [1:0]                       held_back;
  logic [7:0]                       enable_padded;

  // STORE DECISION
  logic [1:0]                       store_fifo;
  logic [1:0]                       store_spill;
  logic                             spill_valid;
  logic                             spill_port;
  logic [6:0]                       spill_row;
  logic [1:0][6:0]                  target_row;

  // REFILL ISSUE
  logic [LANES-1:0]                 refill_candidate;
  logic                             refill_issue;
  logic [LANE_WIDTH-1:0]            refill_pick;
  logic [6:0]                       refill_issue_row;
  logic [LANES-1:0][6:0]            lane_next_slot;
  logic [6:0]                       refill_issue_slot;

  // SELECT LOOP
  logic [LANES-1:0]                 lane_has_entry;

  // NEXT STATE
  logic [LANES-1:0][3:0][1:0]       fifo_count_next;
  logic [LANES-1:0][3:0][2:0]       region_count_next;
  logic [LANES-1:0][3:0]            fifo_room_next;
  logic [LANES-1:0][3:0]            fifo_empty_next;
  logic [LANES-1:0][3:0]            region_room_next;
  logic [3:0]                       bucket_occupied_next;
  logic [LANES-1:0]                 lane_busy_next;

  always_comb begin
    enable_padded = '0;
    enable_padded[LANES-1:0] = lane_enable;
  end

  // HEAD DECODE
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      lane_field[p] = head_net[p][3:0];
      lane[p] = head_net[p][2:0];
      slot[p] = head_net[p][10:4];
      bad[p] = lane_field[p] >= 4'(LANES) || head_net[p][23:11] != net_base || !enable_padded[lane[p]];
      has_target[p] = !bad[p] && !head_beyond[p];
      target_room[p] = fifo_room[lane[p]][head_bucket[p]];
      target_empty[p] = fifo_empty[lane[p]][head_bucket[p]];
      target_region_room[p] = region_room[lane[p]][head_bucket[p]];
      target_region_write[p] = region_write[lane[p]][head_bucket[p]];
    end
  end

  // OLDER SKID ENTRY
  // A skid entry is never stored in its own cycle, so an older one with the same target keeps the other
  // port's head back. It can only be older than the head that is served second.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [LANE_WIDTH-1:0] skid_lane;
      logic                  skid_bad;
      skid_lane = skid_net[p][2:0];
      skid_bad = skid_net[p][3:0] >= 4'(LANES) || skid_net[p][23:11] != net_base || !enable_padded[skid_lane];
      skid_has_target[p] = !skid_bad && !skid_beyond[p];
      held_back[1 - p] = skid_older[p] && skid_has_target[p]
                      && skid_lane == lane[1 - p] && skid_bucket[p] == head_bucket[1 - p];
    end
  end

  // STORE DECISION
  // The older head is served first. Each port's outcome is worked out both as the first and as the second
  // head, and head_first picks one at the end, which keeps the port swap off the decision. A second head
  // with the same target as an older head that stays behind needs no check of its own, since it sees the
  // same full FIFO and region, or the spill already used.
  always_comb begin
    logic       same_target;
    logic [1:0] free;
    logic [1:0] alone_fifo;
    logic [1:0] alone_spill;
    logic [1:0] second_fifo;
    logic [1:0] second_spill;
    logic [1:0] served_first;
    same_target = lane[0] == lane[1] && head_bucket[0] == head_bucket[1];
    served_first = {head_first, !head_first};
    for (int p = 0; p < 2; p++) begin
      free[p] = head_valid[p] && has_target[p] && !held_back[p];
      alone_fifo[p] = free[p] && target_room[p];
      alone_spill[p] = free[p] && !target_room[p] && target_region_room[p];
    end
    for (int p = 0; p < 2; p++) begin
      second_fifo[p] = free[p] && (alone_fifo[1 - p] && same_target ? target_empty[p] : target_room[p]);
      second_spill[p] = free[p] && !second_fifo[p] && target_region_room[p] && !alone_spill[1 - p];
      store_fifo[p] = served_first[p] ? alone_fifo[p] : second_fifo[p];
      store_spill[p] = served_first[p] ? alone_spill[p] : second_spill[p];
      head_taken[p] = head_valid[p] && (bad[p] || store_fifo[p] || store_spill[p]);
    end
  end

  // SPILL
  // The spill port follows from the first head alone, which keeps the macro's data select short. The side
  // array decodes each port's row ahead of the decision, so the decision only gates the row enables.
  assign spill_valid = store_spill != 2'b00;
  assign spill_port = store_spill[head_first] ? head_first : !head_first;
  assign spill_row = target_row[spill_port];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      target_row[p] = {lane[p], head_bucket[p], target_region_write[p]};
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < SIDE_ROWS; r++) begin
      if (store_spill[0] && target_row[0] == 7'(r)) begin
        side_slot[r] <= slot[0];
      end else if (store_spill[1] && target_row[1] == 7'(r)) begin
        side_slot[r] <= slot[1];
      end
    end
  end

  // REFILL ISSUE
  // Only the base bucket refills, and only from regions whose FIFO has room at the start of the cycle.
  always_comb begin
    logic [LANES-1:0] upper;
    logic [LANES-1:0] preferred;
    logic             found;
    for (int l = 0; l < LANES; l++) begin
      refill_candidate[l] = grant_open
                         && region_count[l][base_bucket] != 3'd0
                         && !(refill_valid && refill_lane == LANE_WIDTH'(l) && refill_bucket == base_bucket)
                         && fifo_count[l][base_bucket] != 2'd2;
      upper[l] = LANE_WIDTH'(l) > last_refill_lane;
    end
    preferred = refill_candidate & upper;
    if (preferred == '0) begin
      preferred = refill_candidate;
    end
    refill_issue = 1'b0;
    refill_pick = '0;
    found = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (preferred[l] && !found) begin
        refill_issue = 1'b1;
        refill_pick = LANE_WIDTH'(l);
        found = 1'b1;
      end
    end
    refill_issue_row = {refill_pick, base_bucket, 2'd0};
    refill_issue_slot = '0;
    for (int l = 0; l < LANES; l++) begin
      if (refill_pick == LANE_WIDTH'(l)) begin
        refill_issue_row[1:0] = region_read[l][base_bucket];
        refill_issue_slot = lane_next_slot[l];
      end
    end
  end

  // The side array is read when the refill issues, so the landing cycle sees the slot straight from a flop.
  // Each lane's next row is selected from registers before the round-robin pick to keep the pick shallow.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_next_slot[l] = side_slot[{LANE_WIDTH'(l), base_bucket, region_read[l][base_bucket]}];
    end
  end

  // OVERFLOW MACRO
  mlb_ram_2p overflow (
    .clk           (clk),
    .read_enable   (refill_issue),
    .read_address  (refill_issue_row),
    .read_data     (refill_value),
    .write_enable  (spill_valid),
    .write_address (spill_row),
    .write_data    (head_value[spill_port])
  );

  // SELECT LOOP
  // While a grant is open only the base bucket is eligible, so the oldest-bucket search reduces to the
  // registered one-hot bucket_eligible and the loop is count flops, an AND-OR and the pop.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_has_entry[l] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        if (bucket_eligible[b] && fifo_count[l][b] != 2'd0) begin
          lane_has_entry[l] = 1'b1;
        end
      end
      pop_valid[l] = lane_has_entry[l] && lane_ready[l] && !blocked;
    end
  end

  // POP DATA
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      pop_slot[l] = '0;
      pop_value[l] = '0;
      for (int b = 0; b < 4; b++) begin
        if (bucket_eligible[b]) begin
          pop_slot[l] = pop_slot[l] | fifo_slot[l][b][fifo_read[l][b]];
          pop_value[l] = pop_value[l] | fifo_value[l][b][fifo_read[l][b]];
        end
      end
    end
  end

  // OCCUPANCY
  // The pop arrives last, so each count and each flag is a two-way choice made by the pop. A count never
  // exceeds two before the pop, since stores and refills only use room left at the start of the cycle.
  // The sums are split into the part known from flops and the writes of this cycle to keep them shallow.
  always_comb begin
    bucket_occupied_next = '0;
    lane_busy_next = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < 4; b++) begin
        logic [1:0] start;
        logic [1:0] writes;
        logic [1:0] spilled_to;
        logic [1:0] added;
        logic       landing;
        logic       spilled;
        logic       popped;
        logic       region_held;
        logic       region_clear;
        logic [2:0] region_left;
        logic       added_none;
        logic       added_one;
        logic       added_two;
        logic       held;
        landing = refill_valid && refill_lane == LANE_WIDTH'(l) && refill_bucket == 2'(b);
        start = fifo_count[l][b] + 2'(landing);
        for (int p = 0; p < 2; p++) begin
          logic aimed;
          aimed = lane[p] == LANE_WIDTH'(l) && head_bucket[p] == 2'(b);
          writes[p] = store_fifo[p] && aimed;
          spilled_to[p] = store_spill[p] && aimed;
        end
        spilled = spilled_to != 2'b00;
        added = start + 2'(writes[0]) + 2'(writes[1]);
        added_none = start == 2'd0 && writes == 2'b00;
        added_one = start == 2'd0 ? writes == 2'b01 || writes == 2'b10 : start == 2'd1 && writes == 2'b00;
        added_two = !added_none && !added_one;

        region_left = region_count[l][b] - 3'(landing);
        region_count_next[l][b] = spilled ? region_left + 3'd1 : region_left;
        region_room_next[l][b] = spilled ? region_left < 3'd3 : region_left < 3'd4;
        region_held = region_left != 3'd0 || spilled;
        region_clear = !region_held;

        popped = pop_valid[l] && bucket_eligible[b];
        fifo_count_next[l][b] = popped ? added - 2'd1 : added;
        fifo_room_next[l][b] = popped ? region_clear : region_clear && !added_two;
        fifo_empty_next[l][b] = popped ? region_clear && added_one : region_clear && added_none;
        held = region_held || (popped ? added_two : !added_none);
        bucket_occupied_next[b] = bucket_occupied_next[b] || held;
        lane_busy_next[l] = lane_busy_next[l] || held;
      end
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_count <= '0;
      fifo_read <= '0;
      fifo_write <= '0;
      region_count <= '0;
      region_read <= '0;
      region_write <= '0;
      refill_valid <= 1'b0;
      last_refill_lane <= LANE_WIDTH'(LANES - 1);
      fifo_room <= '1;
      fifo_empty <= '1;
      region_room <= '1;
      bucket_occupied <= '0;
      lane_busy <= '0;
    end else begin
      fifo_count <= fifo_count_next;
      region_count <= region_count_next;
      fifo_room <= fifo_room_next;
      fifo_empty <= fifo_empty_next;
      region_room <= region_room_next;
      bucket_occupied <= bucket_occupied_next;
      lane_busy <= lane_busy_next;
      for (int l = 0; l < LANES; l++) begin
        for (int b = 0; b < 4; b++) begin
          logic landing;
          logic [1:0] writes;
          landing = refill_valid && refill_lane == LANE_WIDTH'(l) && refill_bucket == 2'(b);
          writes = 2'(landing);
          for (int p = 0; p < 2; p++) begin
            writes = writes + 2'(store_fifo[p] && lane[p] == LANE_WIDTH'(l) && head_bucket[p] == 2'(b));
          end
          fifo_write[l][b] <= fifo_write[l][b] ^ writes[0];
          fifo_read[l][b] <= fifo_read[l][b] ^ (pop_valid[l] && bucket_eligible[b]);
          if ((store_spill[0] && lane[0] == LANE_WIDTH'(l) && head_bucket[0] == 2'(b))
              || (store_spill[1] && lane[1] == LANE_WIDTH'(l) && head_bucket[1] == 2'(b))) begin
            region_write[l][b] <= region_write[l][b] + 2'd1;
          end
          if (refill_issue && refill_pick == LANE_WIDTH'(l) && base_bucket == 2'(b)) begin
            region_read[l][b] <= region_read[l][b] + 2'd1;
          end
        end
      end
      refill_valid <= refill_issue;
      if (refill_issue) begin
        last_refill_lane <= refill_pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill_issue) begin
      refill_lane <= refill_pick;
      refill_bucket <= base_bucket;
      refill_slot <= refill_issue_slot;
    end
  end

  // FIFO DATA
  // With two writes in one cycle the first port takes the entry at the write pointer and the other the next.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < 4; b++) begin
        logic [1:0] write_here;
        logic       both;
        logic       landing;
        landing = refill_valid && refill_lane == LANE_WIDTH'(l) && refill_bucket == 2'(b);
        for (int p = 0; p < 2; p++) begin
          write_here[p] = store_fifo[p] && lane[p] == LANE_WIDTH'(l) && head_bucket[p] == 2'(b);
        end
        both = write_here == 2'b11;
        for (int e = 0; e < 2; e++) begin
          logic at_pointer;
          at_pointer = fifo_write[l][b] == 1'(e);
          if (write_here[0] && at_pointer == !(both && head_first)) begin
            fifo_slot[l][b][e] <= slot[0];
            fifo_value[l][b][e] <= head_value[0];
          end else if (write_here[1] && at_pointer == !(both && !head_first)) begin
            fifo_slot[l][b][e] <= slot[1];
            fifo_value[l][b][e] <= head_value[1];
          end else if (landing && at_pointer) begin
            fifo_slot[l][b][e] <= refill_slot;
            fifo_value[l][b][e] <= refill_value;
          end
        end
      end
    end
  end

  // WORD COUNTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      count_drop_word <= '0;
      count_late_word <= '0;
    end else begin
      count_drop_word <= 2'(head_taken[0] && bad[0]) + 2'(head_taken[1] && bad[1]);
      count_late_word <= 2'(head_taken[0] && !bad[0] && head_late[0]) + 2'(head_taken[1] && !bad[1] && head_late[1]);
    end
  end

endmodule
