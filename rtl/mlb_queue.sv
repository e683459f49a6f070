// Delta-bucket event queue with per-lane flop FIFOs, overflow regions and the one-cycle select loop.
module mlb_queue #(
  parameter int LANES = 8
) (
  input  logic                        clk,
  input  logic                        reset,

  input  logic [1:0]                  head_valid,
  input  logic [1:0][23:0]            head_net,
  input  logic [1:0][63:0]            head_value,
  input  logic [1:0][15:0]            head_delta,
  input  logic                        head_first,
  output logic [1:0]                  head_taken,

  input  logic [12:0]                 net_base,
  input  logic [LANES-1:0]            lane_enable,

  input  logic [15:0]                 base,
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

  // HEAD DECODE
  logic [1:0][3:0]                  lane_field;
  logic [1:0][LANE_WIDTH-1:0]       lane;
  logic [1:0][6:0]                  slot;
  logic [1:0][15:0]                 offset;
  logic [1:0]                       bad;
  logic [1:0]                       late;
  logic [1:0]                       beyond;
  logic [1:0][1:0]                  bucket;
  logic [1:0][1:0]                  target_fifo_count;
  logic [1:0][2:0]                  target_region_count;
  logic [1:0][1:0]                  target_region_write;
  logic [7:0]                       enable_padded;

  // STORE DECISION
  logic [1:0]                       store_fifo;
  logic [1:0]                       store_spill;
  logic                             spill_valid;
  logic                             spill_port;
  logic [6:0]                       spill_row;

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
      offset[p] = head_delta[p] - base;
      bad[p] = lane_field[p] >= 4'(LANES) || head_net[p][23:11] != net_base || !enable_padded[lane[p]];
      late[p] = offset[p][15];
      beyond[p] = !late[p] && offset[p][14:2] != '0;
      bucket[p] = late[p] ? base[1:0] : head_delta[p][1:0];
      target_fifo_count[p] = '0;
      target_region_count[p] = '0;
      target_region_write[p] = '0;
      for (int l = 0; l < LANES; l++) begin
        for (int b = 0; b < 4; b++) begin
          if (lane[p] == LANE_WIDTH'(l) && bucket[p] == 2'(b)) begin
            target_fifo_count[p] = fifo_count[l][b];
            target_region_count[p] = region_count[l][b];
            target_region_write[p] = region_write[l][b];
          end
        end
      end
    end
  end

  // STORE DECISION
  // The first port is served first. The other port's event waits behind a first event that is not taken
  // and targets the same lane and bucket, and a beyond-window event counts as targeting bucket delta[1:0].
  always_comb begin
    logic first;
    logic other;
    logic same_target;
    logic [1:0] room_used;
    first = head_first;
    other = !head_first;
    store_fifo = '0;
    store_spill = '0;
    head_taken = '0;

    if (head_valid[first]) begin
      if (bad[first]) begin
        head_taken[first] = 1'b1;
      end else if (!beyond[first]) begin
        if (target_region_count[first] == 3'd0 && target_fifo_count[first] != 2'd2) begin
          store_fifo[first] = 1'b1;
          head_taken[first] = 1'b1;
        end else if (target_region_count[first] != 3'd4) begin
          store_spill[first] = 1'b1;
          head_taken[first] = 1'b1;
        end
      end
    end

    same_target = lane_field[other] == lane_field[first] && bucket[other] == bucket[first];
    room_used = target_fifo_count[other] + 2'(store_fifo[first] && same_target);
    if (head_valid[other]) begin
      if (bad[other]) begin
        head_taken[other] = 1'b1;
      end else if (!beyond[other] && !(head_valid[first] && !head_taken[first] && same_target)) begin
        if (target_region_count[other] == 3'd0 && room_used != 2'd2) begin
          store_fifo[other] = 1'b1;
          head_taken[other] = 1'b1;
        end else if (target_region_count[other] != 3'd4 && !store_spill[first]) begin
          store_spill[other] = 1'b1;
          head_taken[other] = 1'b1;
        end
      end
    end
  end

  // SPILL
  assign spill_valid = store_spill != 2'b00;
  assign spill_port = store_spill[1];
  assign spill_row = {lane[spill_port], bucket[spill_port], target_region_write[spill_port]};

  always_ff @(posedge clk) begin
    if (spill_valid) begin
      side_slot[spill_row] <= slot[spill_port];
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
                         && region_count[l][base[1:0]] != 3'd0
                         && !(refill_valid && refill_lane == LANE_WIDTH'(l) && refill_bucket == base[1:0])
                         && fifo_count[l][base[1:0]] != 2'd2;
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
    refill_issue_row = {refill_pick, base[1:0], 2'd0};
    refill_issue_slot = '0;
    for (int l = 0; l < LANES; l++) begin
      if (refill_pick == LANE_WIDTH'(l)) begin
        refill_issue_row[1:0] = region_read[l][base[1:0]];
        refill_issue_slot = lane_next_slot[l];
      end
    end
  end

  // The side array is read when the refill issues, so the landing cycle sees the slot straight from a flop.
  // Each lane's next row is selected from registers before the round-robin pick to keep the pick shallow.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_next_slot[l] = side_slot[{LANE_WIDTH'(l), base[1:0], region_read[l][base[1:0]]}];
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
  // The pop arrives last, so each count and each occupied flag is a two-way choice made by the pop. A count
  // never exceeds two before the pop, since stores and refills only use room left at the start of the cycle.
  always_comb begin
    bucket_occupied_next = '0;
    lane_busy_next = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < 4; b++) begin
        logic [1:0] added;
        logic       landing;
        logic       spilled;
        logic       popped;
        logic       region_held;
        logic       held;
        landing = refill_valid && refill_lane == LANE_WIDTH'(l) && refill_bucket == 2'(b);
        spilled = spill_valid && lane[spill_port] == LANE_WIDTH'(l) && bucket[spill_port] == 2'(b);
        added = fifo_count[l][b] + 2'(landing);
        for (int p = 0; p < 2; p++) begin
          added = added + 2'(store_fifo[p] && lane[p] == LANE_WIDTH'(l) && bucket[p] == 2'(b));
        end
        region_count_next[l][b] = region_count[l][b] + 3'(spilled) - 3'(landing);
        region_held = region_count[l][b] > 3'(landing) || spilled;
        popped = pop_valid[l] && bucket_eligible[b];
        fifo_count_next[l][b] = popped ? added - 2'd1 : added;
        held = region_held || (popped ? added[1] : added != 2'd0);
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
      bucket_occupied <= '0;
      lane_busy <= '0;
    end else begin
      fifo_count <= fifo_count_next;
      region_count <= region_count_next;
      bucket_occupied <= bucket_occupied_next;
      lane_busy <= lane_busy_next;
      for (int l = 0; l < LANES; l++) begin
        for (int b = 0; b < 4; b++) begin
          logic landing;
          logic [1:0] writes;
          landing = refill_valid && refill_lane == LANE_WIDTH'(l) && refill_bucket == 2'(b);
          writes = 2'(landing);
          for (int p = 0; p < 2; p++) begin
            writes = writes + 2'(store_fifo[p] && lane[p] == LANE_WIDTH'(l) && bucket[p] == 2'(b));
          end
          fifo_write[l][b] <= fifo_write[l][b] ^ writes[0];
          fifo_read[l][b] <= fifo_read[l][b] ^ (pop_valid[l] && bucket_eligible[b]);
          if (spill_valid && lane[spill_port] == LANE_WIDTH'(l) && bucket[spill_port] == 2'(b)) begin
            region_write[l][b] <= region_write[l][b] + 2'd1;
          end
          if (refill_issue && refill_pick == LANE_WIDTH'(l) && base[1:0] == 2'(b)) begin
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
      refill_bucket <= base[1:0];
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
          write_here[p] = store_fifo[p] && lane[p] == LANE_WIDTH'(l) && bucket[p] == 2'(b);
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
      count_late_word <= 2'(head_taken[0] && !bad[0] && late[0]) + 2'(head_taken[1] && !bad[1] && late[1]);
    end
  end

endmodule
