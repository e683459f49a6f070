// One lane's expansion of word events into groups of up to four bit events.
module mlb_expander (
  input  logic            clk,
  input  logic            lane_clk,
  input  logic            reset,
  input  logic            sweep_active,
  input  logic [6:0]      sweep_address,
  input  logic            pop_valid,
  input  logic [6:0]      pop_slot,
  input  logic [63:0]     pop_value,
  output logic            lane_ready,
  output logic            lane_empty,
  output logic            busy,
  output logic            group_valid,
  output logic [23:0]     group_base,
  output logic [3:0][5:0] group_index,
  output logic [3:0]      group_value,
  output logic [3:0]      group_slot_valid,
  output logic [2:0]      group_port,
  input  logic            group_grant,
  input  logic            map_write_req,
  input  logic            map_read_req,
  input  logic [6:0]      map_slot,
  input  logic [63:0]     map_wdata,
  output logic            map_grant,
  output logic [63:0]     map_rdata,
  output logic            count_drop_map
);

  localparam int DEPTH = mlb_pkg::MASK_FIFO_DEPTH;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int GROUPS = 16;

  // Saturating counts are kept as thermometer codes: bit k set means the count is at least k + 1.
  function automatic logic [4:0] count_code(input logic [3:0] bits);
    logic [4:0] code;
    code[0] = bits != 4'd0;
    code[1] = (bits[0] && bits[1]) || (bits[0] && bits[2]) || (bits[0] && bits[3])
              || (bits[1] && bits[2]) || (bits[1] && bits[3]) || (bits[2] && bits[3]);
    code[2] = (bits[0] && bits[1] && bits[2]) || (bits[0] && bits[1] && bits[3])
              || (bits[0] && bits[2] && bits[3]) || (bits[1] && bits[2] && bits[3]);
    code[3] = bits == 4'hf;
    code[4] = 1'b0;
    return code;
  endfunction

  function automatic logic count_is(input logic [4:0] code, input int value);
    if (value == 0)
      return !code[0];
    return code[value - 1] && !code[value];
  endfunction

  function automatic logic [4:0] add_codes(input logic [4:0] a, input logic [4:0] b);
    logic [5:0] a_full;
    logic [5:0] b_full;
    logic [4:0] sum;
    a_full = {a, 1'b1};
    b_full = {b, 1'b1};
    for (int k = 1; k <= 5; k++) begin
      sum[k - 1] = 1'b0;
      for (int j = 0; j <= k; j++)
        sum[k - 1] = sum[k - 1] | (a_full[j] & b_full[k - j]);
    end
    return sum;
  endfunction

  // POP STAGE
  logic        popped_valid;
  logic [6:0]  popped_slot;
  logic [63:0] popped_value;

  always_ff @(posedge lane_clk) begin
    if (reset)
      popped_valid <= 1'b0;
    else
      popped_valid <= pop_valid;
  end

  always_ff @(posedge lane_clk) begin
    if (pop_valid) begin
      popped_slot <= pop_slot;
      popped_value <= pop_value;
    end
  end

  // READ STAGE
  // The first-use bit and the forward hit are looked up a stage early, corrected for the word
  // that the compare stage writes in the same cycle and for the first-use clear still pending.
  logic        read_valid;
  logic [6:0]  read_slot;
  logic [63:0] read_value;
  logic        read_fresh;
  logic        read_forward;
  logic        compare_write;
  logic        same_slot;
  logic        clear_valid;
  logic [6:0]  clear_slot;
  logic [127:0] fresh_out;

  assign same_slot = compare_write && read_slot == popped_slot;

  always_ff @(posedge lane_clk) begin
    if (reset)
      read_valid <= 1'b0;
    else
      read_valid <= popped_valid;
  end

  always_ff @(posedge lane_clk) begin
    if (popped_valid) begin
      read_slot <= popped_slot;
      read_value <= popped_value;
      read_fresh <= fresh_out[popped_slot] && !same_slot && !(clear_valid && clear_slot == popped_slot);
      read_forward <= same_slot;
    end
  end

  // VALUE STORE
  logic        store_write;
  logic [6:0]  store_address;
  logic [63:0] store_data;
  logic [63:0] stored_value;

  assign store_write = sweep_active || compare_write;
  assign store_address = sweep_active ? sweep_address : read_slot;
  assign store_data = sweep_active ? 64'd0 : read_value;

  mlb_ram_2p value_store (
    .clk           (clk),
    .read_enable   (popped_valid),
    .read_address  (popped_slot),
    .read_data     (stored_value),
    .write_enable  (store_write),
    .write_address (store_address),
    .write_data    (store_data)
  );

  // BOUNDARY MAP PORT
  logic        map_enable;
  logic        map_write;
  logic [6:0]  map_address;
  logic [63:0] map_data;
  logic [63:0] map_entry;

  assign map_grant = (map_write_req || map_read_req) && !popped_valid && !sweep_active;
  assign map_enable = sweep_active || popped_valid || map_grant;
  assign map_write = sweep_active || (map_grant && map_write_req);
  assign map_address = sweep_active ? sweep_address : (popped_valid ? popped_slot : map_slot);
  assign map_data = sweep_active ? 64'd0 : map_wdata;
  assign map_rdata = map_entry;

  mlb_ram_1p boundary_map (
    .clk        (clk),
    .enable     (map_enable),
    .write      (map_write),
    .address    (map_address),
    .write_data (map_data),
    .read_data  (map_entry)
  );

  // COMPARE STAGE
  logic [63:0] forward_value;
  logic [63:0] old_value;
  logic [23:0] entry_base;
  logic [5:0]  entry_width;
  logic [2:0]  entry_port;
  logic        entry_usable;
  logic [63:0] width_mask;
  logic [63:0] changed_mask;
  logic        fifo_push;

  // The value store returns the old word when it is read in the cycle of a write to the same slot.
  assign old_value = read_forward ? forward_value : stored_value;

  assign entry_base = map_entry[23:0];
  assign entry_width = map_entry[29:24];
  assign entry_port = map_entry[32:30];
  assign entry_usable = map_entry[33] && map_entry[63:34] == 30'd0;

  always_comb begin
    for (int i = 0; i < 64; i++)
      width_mask[i] = 6'(i) <= entry_width;
  end

  assign changed_mask = width_mask & ({64{read_fresh}} | (old_value ^ read_value));
  assign compare_write = read_valid && entry_usable;
  assign fifo_push = compare_write && changed_mask != 64'd0;

  // used only when the word before wrote
  always_ff @(posedge lane_clk) begin
    if (read_valid)
      forward_value <= read_value;
  end

  // The first-use bit is cleared a cycle after the compare to keep the wide clear off the
  // memory's read path.
  always_ff @(posedge clk) begin
    if (reset)
      clear_valid <= 1'b0;
    else
      clear_valid <= compare_write;
  end

  always_ff @(posedge clk) begin
    clear_slot <= read_slot;
  end

  always_ff @(posedge clk) begin
    if (reset)
      fresh_out <= {128{1'b1}};
    else if (clear_valid)
      fresh_out[clear_slot] <= 1'b0;
  end

  assign count_drop_map = read_valid && !entry_usable;

  // MASK FIFO
  // The entries form a ring with one-hot pointers. The head's remaining mask lives in its own
  // register, so the emitter loop starts at a flop and the late pop decision steers only that
  // register and the pointers.
  logic [COUNT_BITS-1:0] fifo_count;
  logic [DEPTH-1:0] read_pointer;
  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] next_pointer;
  logic             fifo_pop;
  logic [63:0]      fifo_mask  [DEPTH];
  logic [63:0]      fifo_value [DEPTH];
  logic [23:0]      fifo_base  [DEPTH];
  logic [2:0]       fifo_port  [DEPTH];
  logic [63:0]      head_mask;
  logic [63:0]      head_value;
  logic [23:0]      head_base;
  logic [2:0]       head_port;
  logic [63:0]      following_mask;
  logic             advance;
  logic             emit;
  logic [63:0]      remaining_mask;

  assign advance = !group_valid || group_grant;
  assign emit = advance && fifo_count != '0;
  assign next_pointer = {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};

  always_ff @(posedge lane_clk) begin
    if (reset)
      fifo_count <= '0;
    else
      fifo_count <= fifo_count + COUNT_BITS'(fifo_push) - COUNT_BITS'(fifo_pop);
  end

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      read_pointer <= DEPTH'(1);
      write_pointer <= DEPTH'(1);
    end else begin
      if (fifo_pop)
        read_pointer <= next_pointer;
      if (fifo_push)
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (fifo_push && write_pointer[i]) begin
        fifo_mask[i] <= changed_mask;
        fifo_value[i] <= read_value;
        fifo_base[i] <= entry_base;
        fifo_port[i] <= entry_port;
      end
    end
  end

  always_comb begin
    head_value = 64'd0;
    head_base = 24'd0;
    head_port = 3'd0;
    following_mask = 64'd0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer[i]) begin
        head_value = head_value | fifo_value[i];
        head_base = head_base | fifo_base[i];
        head_port = head_port | fifo_port[i];
      end
      if (next_pointer[i])
        following_mask = following_mask | fifo_mask[i];
    end
  end

  // an empty FIFO or a popped last entry takes the pushed mask straight into the head
  always_ff @(posedge lane_clk) begin
    if (fifo_count == '0)
      head_mask <= changed_mask;
    else if (fifo_pop)
      head_mask <= fifo_count == COUNT_BITS'(1) ? changed_mask : following_mask;
    else if (emit)
      head_mask <= remaining_mask;
  end

  // EMITTER
  // The head mask is cut into 16 groups of four bits. A log-depth prefix of the group counts
  // tells which group holds the k-th set bit, and a table per group, built straight from the
  // head register, gives that bit's position and value inside the group.
  logic [4:0] local_count    [GROUPS][4];
  logic [4:0] prefix_level   [5][GROUPS];
  logic [4:0] group_prefix   [GROUPS];
  logic [1:0] group_position [GROUPS][4];
  logic       group_bit      [GROUPS][4];
  logic [4:0] total_count;
  logic [3:0][5:0] chosen_index;
  logic [3:0] chosen_value;
  logic       holds;
  logic [1:0] position;
  logic       bit_value;
  logic       last_group;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int j = 0; j < 4; j++)
        local_count[g][j] = count_code(head_mask[4 * g +: 4] & 4'((1 << j) - 1));
      prefix_level[0][g] = count_code(head_mask[4 * g +: 4]);
      for (int m = 0; m < 4; m++) begin
        group_position[g][m] = 2'd0;
        group_bit[g][m] = 1'b0;
        for (int j = 0; j < 4; j++) begin
          if (head_mask[4 * g + j] && count_is(local_count[g][j], m)) begin
            group_position[g][m] = group_position[g][m] | 2'(j);
            group_bit[g][m] = group_bit[g][m] | head_value[4 * g + j];
          end
        end
      end
    end

    for (int level = 0; level < 4; level++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (g >= (1 << level))
          prefix_level[level + 1][g] = add_codes(prefix_level[level][g], prefix_level[level][g - (1 << level)]);
        else
          prefix_level[level + 1][g] = prefix_level[level][g];
      end
    end

    group_prefix[0] = 5'd0;
    for (int g = 1; g < GROUPS; g++)
      group_prefix[g] = prefix_level[4][g - 1];
    total_count = prefix_level[4][GROUPS - 1];

    for (int i = 0; i < 64; i++)
      remaining_mask[i] = head_mask[i] && add_codes(group_prefix[i / 4], local_count[i / 4][i % 4])[3];

    for (int k = 0; k < 4; k++) begin
      chosen_index[k] = 6'd0;
      chosen_value[k] = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        holds = prefix_level[4][g][k] && !group_prefix[g][k];
        position = 2'd0;
        bit_value = 1'b0;
        for (int v = 0; v <= k; v++) begin
          if (count_is(group_prefix[g], v)) begin
            position = position | group_position[g][k - v];
            bit_value = bit_value | group_bit[g][k - v];
          end
        end
        if (holds) begin
          chosen_index[k] = chosen_index[k] | {4'(g), position};
          chosen_value[k] = chosen_value[k] | bit_value;
        end
      end
    end

    last_group = !total_count[4];
  end

  assign fifo_pop = emit && last_group;

  // GROUP REGISTER
  always_ff @(posedge lane_clk) begin
    if (reset)
      group_slot_valid <= 4'd0;
    else if (advance)
      group_slot_valid <= emit ? total_count[3:0] : 4'd0;
  end

  always_ff @(posedge lane_clk) begin
    if (emit) begin
      group_base <= head_base;
      group_port <= head_port;
      group_index <= chosen_index;
      group_value <= chosen_value;
    end
  end

  // a group always holds its lowest slot
  assign group_valid = group_slot_valid[0];

  // LANE STATUS
  assign lane_ready = 32'(popped_valid) + 32'(read_valid) + 32'(fifo_count) <= DEPTH - 1;
  assign lane_empty = !popped_valid && !read_valid && fifo_count == '0 && !group_valid;
  assign busy = !lane_empty;

endmodule
