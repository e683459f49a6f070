// Lane reassembler that merges returning bit events into shadow words and emits changed words.
module mlb_reassembler #(
  parameter int LANE = 0,
  parameter int EGRESS_DEPTH = 4
) (
  input  logic        clk,
  input  logic        lane_clk,
  input  logic        reset,

  input  logic        sweep_active,
  input  logic [6:0]  sweep_address,
  input  logic [15:0] granted,
  input  logic [12:0] return_base,

  input  logic        ret_valid,
  input  logic [6:0]  ret_slot,
  input  logic [5:0]  ret_index,
  input  logic        ret_value,
  input  logic [1:0]  ret_delta2,
  output logic        ret_ready,

  input  logic [2:0]  egress_count,
  output logic        emit_valid,
  output logic [23:0] emit_net,
  output logic [63:0] emit_value,
  output logic [15:0] emit_delta,

  output logic        busy
);

  // INPUT STAGE
  logic        input_valid;
  logic [6:0]  input_slot;
  logic [5:0]  input_index;
  logic        input_value;
  logic [1:0]  input_delta2;

  // MERGE STAGE
  logic        merge_valid;
  logic [6:0]  merge_slot;
  logic [5:0]  merge_index;
  logic        merge_value;
  logic [1:0]  merge_delta2;

  // RUN
  logic        run_valid;
  logic [6:0]  run_slot;
  logic [1:0]  run_delta2;
  logic [63:0] run_word;
  logic [63:0] run_orig;

  // LAST WRITTEN
  logic        last_valid;
  logic [6:0]  last_slot;
  logic [63:0] last_word;

  logic [127:0] fresh_ret;

  logic [63:0] shadow_read_data;
  logic        shadow_write;
  logic [6:0]  shadow_write_address;
  logic [63:0] shadow_write_data;

  logic        run_slot_match;
  logic        run_continues;
  logic        run_end;
  logic        last_match;
  logic [63:0] start_word;
  logic [63:0] base_word;
  logic [63:0] bit_select;
  logic [63:0] merged_word;
  logic [1:0]  delta_back;

  // READY AND BUSY
  assign ret_ready = (3'(egress_count) + 3'(input_valid) + 3'(merge_valid) + 3'(run_valid)) <= 3'(EGRESS_DEPTH - 1);
  assign busy = input_valid || merge_valid || run_valid;

  // INPUT REGISTER
  always_ff @(posedge lane_clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= ret_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (ret_valid) begin
      input_slot <= ret_slot;
      input_index <= ret_index;
      input_value <= ret_value;
      input_delta2 <= ret_delta2;
    end
  end

  // MERGE REGISTER
  always_ff @(posedge lane_clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= input_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (input_valid) begin
      merge_slot <= input_slot;
      merge_index <= input_index;
      merge_value <= input_value;
      merge_delta2 <= input_delta2;
    end
  end

  // SHADOW
  mlb_ram_2p shadow (
    .clk           (clk),
    .read_enable   (input_valid),
    .read_address  (input_slot),
    .read_data     (shadow_read_data),
    .write_enable  (shadow_write),
    .write_address (shadow_write_address),
    .write_data    (shadow_write_data)
  );

  assign shadow_write = sweep_active || run_end;
  assign shadow_write_address = sweep_active ? sweep_address : run_slot;
  assign shadow_write_data = sweep_active ? 64'd0 : run_word;

  // MERGE LOOP
  // The shadow read returns the old word when the same row is written in the read cycle, so the last
  // written word is forwarded. A run that ends on a delta change for its own slot is written back in this
  // cycle, so the next run starts from the run word itself.
  assign last_match = last_valid && last_slot == merge_slot;
  assign start_word = last_match ? last_word : shadow_read_data;
  assign run_slot_match = run_valid && run_slot == merge_slot;
  assign run_continues = run_slot_match && run_delta2 == merge_delta2;
  assign base_word = run_slot_match ? run_word : start_word;
  assign bit_select = 64'd1 << merge_index;

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      merged_word[k] = bit_select[k] ? merge_value : base_word[k];
    end
  end

  assign run_end = run_valid && !(merge_valid && run_continues);

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      run_valid <= 1'b0;
    end else begin
      run_valid <= merge_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (merge_valid) begin
      run_slot <= merge_slot;
      run_delta2 <= merge_delta2;
      run_word <= merged_word;
      if (!run_continues) begin
        run_orig <= base_word;
      end
    end
  end

  // LAST WRITTEN WORD
  always_ff @(posedge lane_clk) begin
    if (reset || sweep_active) begin
      last_valid <= 1'b0;
    end else if (run_end) begin
      last_valid <= 1'b1;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (run_end) begin
      last_slot <= run_slot;
      last_word <= run_word;
    end
  end

  // FIRST USE
  always_ff @(posedge clk) begin
    if (reset) begin
      fresh_ret <= '1;
    end else if (run_end) begin
      fresh_ret[run_slot] <= 1'b0;
    end
  end

  // EMIT
  assign delta_back = granted[1:0] - run_delta2;
  assign emit_valid = run_end && (run_word != run_orig || fresh_ret[run_slot]);
  assign emit_net = {return_base, run_slot, 4'(LANE)};
  assign emit_value = run_word;
  assign emit_delta = granted - 16'(delta_back) + 16'd1;

endmodule
