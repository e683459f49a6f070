module mlb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 8;
  localparam int MAX_LANES = 8;
  localparam int SLOTS = 128;
  localparam int INBOUND_DEPTH = 4;

  // CLOCKS AND RESETS
  real  core_period_ns;
  logic core_clk;
  logic reg_clk;
  logic core_rst_n;
  logic reg_rst_n;

  // BRIDGE INPUTS
  logic        word_in_valid [2];
  logic [23:0] word_in_net [2];
  logic [63:0] word_in_value [2];
  logic [15:0] word_in_delta [2];
  logic        word_out_ready [2];
  logic [2:0]  gate_out_credit [PORTS];
  logic        gate_in_valid [PORTS];
  logic [24:0] gate_in_event [PORTS];
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        seq_grant_valid;
  logic [15:0] seq_grant_delta;
  logic        seq_done_ready;
  logic        seq_sent;
  logic        scan_en;
  logic [15:0] scan_in;

  // DESIGN OUTPUTS
  logic        dut_word_in_ready [2];
  logic        dut_word_out_valid [2];
  logic [23:0] dut_word_out_net [2];
  logic [63:0] dut_word_out_value [2];
  logic [15:0] dut_word_out_delta [2];
  logic [3:0]  dut_gate_out_valid [PORTS];
  logic [99:0] dut_gate_out_event [PORTS];
  logic        dut_gate_in_credit [PORTS];
  logic        dut_reg_ack;
  logic [31:0] dut_reg_rdata;
  logic        dut_seq_grant_ready;
  logic        dut_seq_done_valid;
  logic [15:0] dut_seq_done_delta;
  logic        dut_seq_idle;
  logic [15:0] dut_scan_out;

  // MODEL OUTPUTS
  logic        model_word_in_ready [2];
  logic        model_word_out_valid [2];
  logic [23:0] model_word_out_net [2];
  logic [63:0] model_word_out_value [2];
  logic [15:0] model_word_out_delta [2];
  logic [3:0]  model_gate_out_valid [PORTS];
  logic [99:0] model_gate_out_event [PORTS];
  logic        model_gate_in_credit [PORTS];
  logic        model_reg_ack;
  logic [31:0] model_reg_rdata;
  logic        model_seq_grant_ready;
  logic        model_seq_done_valid;
  logic [15:0] model_seq_done_delta;
  logic        model_seq_idle;
  logic [15:0] model_scan_out;

  // DESIGN AND MODEL
  mlb dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .word_in0_valid   (word_in_valid[0]),
    .word_in0_ready   (dut_word_in_ready[0]),
    .word_in0_net     (word_in_net[0]),
    .word_in0_value   (word_in_value[0]),
    .word_in0_delta   (word_in_delta[0]),
    .word_in1_valid   (word_in_valid[1]),
    .word_in1_ready   (dut_word_in_ready[1]),
    .word_in1_net     (word_in_net[1]),
    .word_in1_value   (word_in_value[1]),
    .word_in1_delta   (word_in_delta[1]),
    .word_out0_valid  (dut_word_out_valid[0]),
    .word_out0_ready  (word_out_ready[0]),
    .word_out0_net    (dut_word_out_net[0]),
    .word_out0_value  (dut_word_out_value[0]),
    .word_out0_delta  (dut_word_out_delta[0]),
    .word_out1_valid  (dut_word_out_valid[1]),
    .word_out1_ready  (word_out_ready[1]),
    .word_out1_net    (dut_word_out_net[1]),
    .word_out1_value  (dut_word_out_value[1]),
    .word_out1_delta  (dut_word_out_delta[1]),
    .gate_out0_valid  (dut_gate_out_valid[0]),
    .gate_out0_event  (dut_gate_out_event[0]),
    .gate_out0_credit (gate_out_credit[0]),
    .gate_out1_valid  (dut_gate_out_valid[1]),
    .gate_out1_event  (dut_gate_out_event[1]),
    .gate_out1_credit (gate_out_credit[1]),
    .gate_out2_valid  (dut_gate_out_valid[2]),
    .gate_out2_event  (dut_gate_out_event[2]),
    .gate_out2_credit (gate_out_credit[2]),
    .gate_out3_valid  (dut_gate_out_valid[3]),
    .gate_out3_event  (dut_gate_out_event[3]),
    .gate_out3_credit (gate_out_credit[3]),
    .gate_out4_valid  (dut_gate_out_valid[4]),
    .gate_out4_event  (dut_gate_out_event[4]),
    .gate_out4_credit (gate_out_credit[4]),
    .gate_out5_valid  (dut_gate_out_valid[5]),
    .gate_out5_event  (dut_gate_out_event[5]),
    .gate_out5_credit (gate_out_credit[5]),
    .gate_out6_valid  (dut_gate_out_valid[6]),
    .gate_out6_event  (dut_gate_out_event[6]),
    .gate_out6_credit (gate_out_credit[6]),
    .gate_out7_valid  (dut_gate_out_valid[7]),
    .gate_out7_event  (dut_gate_out_event[7]),
    .gate_out7_credit (gate_out_credit[7]),
    .gate_in0_valid   (gate_in_valid[0]),
    .gate_in0_event   (gate_in_event[0]),
    .gate_in0_credit  (dut_gate_in_credit[0]),
    .gate_in1_valid   (gate_in_valid[1]),
    .gate_in1_event   (gate_in_event[1]),
    .gate_in1_credit  (dut_gate_in_credit[1]),
    .gate_in2_valid   (gate_in_valid[2]),
    .gate_in2_event   (gate_in_event[2]),
    .gate_in2_credit  (dut_gate_in_credit[2]),
    .gate_in3_valid   (gate_in_valid[3]),
    .gate_in3_event   (gate_in_event[3]),
    .gate_in3_credit  (dut_gate_in_credit[3]),
    .gate_in4_valid   (gate_in_valid[4]),
    .gate_in4_event   (gate_in_event[4]),
    .gate_in4_credit  (dut_gate_in_credit[4]),
    .gate_in5_valid   (gate_in_valid[5]),
    .gate_in5_event   (gate_in_event[5]),
    .gate_in5_credit  (dut_gate_in_credit[5]),
    .gate_in6_valid   (gate_in_valid[6]),
    .gate_in6_event   (gate_in_event[6]),
    .gate_in6_credit  (dut_gate_in_credit[6]),
    .gate_in7_valid   (gate_in_valid[7]),
    .gate_in7_event   (gate_in_event[7]),
    .gate_in7_credit  (dut_gate_in_credit[7]),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (dut_reg_ack),
    .reg_rdata        (dut_reg_rdata),
    .seq_grant_valid  (seq_grant_valid),
    .seq_grant_delta  (seq_grant_delta),
    .seq_grant_ready  (dut_seq_grant_ready),
    .seq_done_valid   (dut_seq_done_valid),
    .seq_done_delta   (dut_seq_done_delta),
    .seq_done_ready   (seq_done_ready),
    .seq_sent         (seq_sent),
    .seq_idle         (dut_seq_idle),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (dut_scan_out)
  );

  mlb_model model (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .word_in0_valid   (word_in_valid[0]),
    .word_in0_ready   (model_word_in_ready[0]),
    .word_in0_net     (word_in_net[0]),
    .word_in0_value   (word_in_value[0]),
    .word_in0_delta   (word_in_delta[0]),
    .word_in1_valid   (word_in_valid[1]),
    .word_in1_ready   (model_word_in_ready[1]),
    .word_in1_net     (word_in_net[1]),
    .word_in1_value   (word_in_value[1]),
    .word_in1_delta   (word_in_delta[1]),
    .word_out0_valid  (model_word_out_valid[0]),
    .word_out0_ready  (word_out_ready[0]),
    .word_out0_net    (model_word_out_net[0]),
    .word_out0_value  (model_word_out_value[0]),
    .word_out0_delta  (model_word_out_delta[0]),
    .word_out1_valid  (model_word_out_valid[1]),
    .word_out1_ready  (word_out_ready[1]),
    .word_out1_net    (model_word_out_net[1]),
    .word_out1_value  (model_word_out_value[1]),
    .word_out1_delta  (model_word_out_delta[1]),
    .gate_out0_valid  (model_gate_out_valid[0]),
    .gate_out0_event  (model_gate_out_event[0]),
    .gate_out0_credit (gate_out_credit[0]),
    .gate_out1_valid  (model_gate_out_valid[1]),
    .gate_out1_event  (model_gate_out_event[1]),
    .gate_out1_credit (gate_out_credit[1]),
    .gate_out2_valid  (model_gate_out_valid[2]),
    .gate_out2_event  (model_gate_out_event[2]),
    .gate_out2_credit (gate_out_credit[2]),
    .gate_out3_valid  (model_gate_out_valid[3]),
    .gate_out3_event  (model_gate_out_event[3]),
    .gate_out3_credit (gate_out_credit[3]),
    .gate_out4_valid  (model_gate_out_valid[4]),
    .gate_out4_event  (model_gate_out_event[4]),
    .gate_out4_credit (gate_out_credit[4]),
    .gate_out5_valid  (model_gate_out_valid[5]),
    .gate_out5_event  (model_gate_out_event[5]),
    .gate_out5_credit (gate_out_credit[5]),
    .gate_out6_valid  (model_gate_out_valid[6]),
    .gate_out6_event  (model_gate_out_event[6]),
    .gate_out6_credit (gate_out_credit[6]),
    .gate_out7_valid  (model_gate_out_valid[7]),
    .gate_out7_event  (model_gate_out_event[7]),
    .gate_out7_credit (gate_out_credit[7]),
    .gate_in0_valid   (gate_in_valid[0]),
    .gate_in0_event   (gate_in_event[0]),
    .gate_in0_credit  (model_gate_in_credit[0]),
    .gate_in1_valid   (gate_in_valid[1]),
    .gate_in1_event   (gate_in_event[1]),
    .gate_in1_credit  (model_gate_in_credit[1]),
    .gate_in2_valid   (gate_in_valid[2]),
    .gate_in2_event   (gate_in_event[2]),
    .gate_in2_credit  (model_gate_in_credit[2]),
    .gate_in3_valid   (gate_in_valid[3]),
    .gate_in3_event   (gate_in_event[3]),
    .gate_in3_credit  (model_gate_in_credit[3]),
    .gate_in4_valid   (gate_in_valid[4]),
    .gate_in4_event   (gate_in_event[4]),
    .gate_in4_credit  (model_gate_in_credit[4]),
    .gate_in5_valid   (gate_in_valid[5]),
    .gate_in5_event   (gate_in_event[5]),
    .gate_in5_credit  (model_gate_in_credit[5]),
    .gate_in6_valid   (gate_in_valid[6]),
    .gate_in6_event   (gate_in_event[6]),
    .gate_in6_credit  (model_gate_in_credit[6]),
    .gate_in7_valid   (gate_in_valid[7]),
    .gate_in7_event   (gate_in_event[7]),
    .gate_in7_credit  (model_gate_in_credit[7]),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (model_reg_ack),
    .reg_rdata        (model_reg_rdata),
    .seq_grant_valid  (seq_grant_valid),
    .seq_grant_delta  (seq_grant_delta),
    .seq_grant_ready  (model_seq_grant_ready),
    .seq_done_valid   (model_seq_done_valid),
    .seq_done_delta   (model_seq_done_delta),
    .seq_done_ready   (seq_done_ready),
    .seq_sent         (seq_sent),
    .seq_idle         (model_seq_idle),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (model_scan_out)
  );

  // TYPES
  typedef struct packed {
    logic [23:0] net;
    logic [63:0] value;
    logic [31:0] delta;                 // absolute delta, the port carries bits [15:0]
    logic [15:0] gap;                   // idle cycles before the word is offered
    logic [31:0] start;                 // first core cycle in which it may be offered
  } offer_t;

  typedef struct packed {
    logic [31:0] cycle;
    logic [5:0]  index;
    logic        value;
  } seen_t;

  typedef struct packed {
    logic [63:0] value;
    logic [31:0] order;                 // delta of the bucket it is processed in
    logic [31:0] number;
    logic [31:0] accepted;
  } word_t;

  typedef struct packed {
    logic [23:0] net;
    word_t       word;
  } accepted_t;

  typedef struct packed {
    logic [23:0] net;
    logic        value;
    logic [2:0]  port;
    logic        first;
    logic        last;
    logic [31:0] number;
    logic [31:0] order;
    logic [31:0] accepted;
  } bit_event_t;

  typedef struct packed {
    logic [31:0] due;
    logic        raw;                   // sent as given and not followed by the checks
    logic [24:0] event_bits;
    logic [3:0]  lane;
    logic [6:0]  slot;
    logic [5:0]  index;
    logic        value;
    logic [1:0]  back;                  // deltas before the granted one
  } return_t;

  typedef struct packed {
    logic [5:0]  index;
    logic        value;
    logic [15:0] delta;
  } return_bit_t;

  typedef struct packed {
    logic [3:0]  lane;
    logic [6:0]  slot;
    logic [63:0] value;
    logic [15:0] delta;
  } emitted_t;

  typedef struct packed {
    logic        write;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [31:0] id;
  } reg_op_t;

  // RUN STATE
  string       test_name;
  bit          failed;
  longint      cycle;
  longint      reg_cycle;
  longint      cycle_limit;
  int          lanes;
  logic [31:0] random_state;

  // RESET CONTROL
  int          core_reset_hold;
  longint      core_reset_from;
  longint      core_reset_until;
  bit          core_reset_released;
  int          reg_reset_hold;
  longint      reg_reset_from;

  // COMPARISON
  bit          compare_core_on;
  bit          compare_reg_on;
  bit          armed_word_out [2];
  bit          armed_gate_out [PORTS];
  bit          armed_done;
  bit          armed_rdata;
  bit          traffic_checks;
  int          trace_from;
  int          trace_to;

  // ENGINES
  offer_t      offers [2][$];
  int          offer_wait [2];
  bit          accepted_last [2];
  int          accepted_count [2];
  int unsigned word_number;

  // OUTBOUND EXPECTATION
  logic [63:0] held [MAX_LANES][SLOTS];
  bit          fresh_out [MAX_LANES][SLOTS];
  word_t       pending [MAX_LANES][SLOTS][$];
  accepted_t   just_accepted [$];
  bit_event_t  expected [MAX_LANES][SLOTS][$];
  int          net_owner [int];
  int          events_seen;
  logic [63:0] seen_word [MAX_LANES][SLOTS];        // rebuilt from the bit events at the gate array
  seen_t       seen_trail [MAX_LANES][SLOTS][$];
  longint      taken_log [2][$];
  longint      last_group_cycle;
  longint      last_return_cycle;
  longint      last_word_out_cycle;
  longint      last_due_accept_cycle;

  // GATE ARRAY
  int          outstanding [PORTS];
  int          events_shown [PORTS];
  int          credits_given [PORTS];
  int          credits_given_before [PORTS][3];   // at the end of the last three cycles
  longint      credit_due [PORTS][$];
  int          credit_delay_min;
  int          credit_delay_max;
  bit          credit_hold [PORTS];
  int          in_credits [PORTS];
  int          credits_received [PORTS];
  return_t     returns [PORTS][$];
  int          return_every;
  int          return_delay_min;
  int          return_delay_max;
  int          return_value_mode;        // 0 echo, 1 inverted, 2 random
  int          return_counter;
  bit          gate_in_probe [PORTS];
  logic [24:0] gate_in_probe_event [PORTS];
  int          overrun_left [PORTS];      // events to send without a credit
  logic [24:0] overrun_event [PORTS];
  longint      last_in_credit_cycle [PORTS];

  // RETURN EXPECTATION
  return_bit_t ret_events [MAX_LANES][SLOTS][$];
  logic [63:0] ret_state [MAX_LANES][SLOTS];
  logic [63:0] ret_last [MAX_LANES][SLOTS];
  int          ret_emits [MAX_LANES][SLOTS];
  bit          ret_touched [MAX_LANES][SLOTS];
  emitted_t    emitted_log [$];

  // CONSUMER
  int          consumer_percent;
  bit          previous_out_valid [2];
  bit          previous_out_ready [2];
  logic [103:0] previous_out_word [2];

  // SEQUENCER
  int          next_grant;
  int          grant_limit;
  int          granted;
  int          base;
  int          last_done;
  bit          grant_open;
  bit          grant_seen;
  bit          grant_force;
  bit          grant_taken_last;
  longint      grant_cycle;
  longint      first_grant_cycle;
  bit          initial_credits_checked;
  bit          done_seen;
  int          done_count;
  int          done_ready_percent;
  bit          sent_hold;
  bit          sent_force;                // seq_sent high whatever the engines still hold
  longint      done_cycle;
  bit          sent_through_grant;
  bit          sent_history [4];
  bit          previous_done_valid;
  bit          previous_done_ready;
  logic [15:0] previous_done_delta;
  bit          idle_check_on;
  int          idle_wait;
  bit          idle_seen;

  // REGISTER HOST
  reg_op_t     reg_ops [$];
  logic [31:0] reg_results [int];
  bit          reg_abandoned [int];
  int          reg_next_id;
  int          host_state;                // 0 idle, 1 waiting for ack, 2 waiting for ack to fall
  reg_op_t     host_op;
  int          host_wait;

  // REGISTER SHADOW
  logic [12:0] net_base_known;
  logic [12:0] return_base_known;
  logic [7:0]  lane_enable_known;
  int          credit_limit_known [PORTS];
  logic [63:0] map_known [MAX_LANES][SLOTS];
  logic [31:0] map_staged_low;
  bit          map_staged;
  int          expect_drop_word;
  int          expect_late_word;
  int          expect_drop_map;
  int          expect_drop_return;

  // MEASUREMENT
  bit          measure_on;
  int          measure_window;
  int          measured_cycles;
  int          measured_events;
  int          measured_accepts;
  real         measure_start_ns;
  real         measure_end_ns;
  bit          latency_on;
  int          latency_max;
  int          latency_samples;

  // HELPERS
  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("%0.3f ns (core cycle %0d): %s", $realtime, cycle, message);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic logic [31:0] random32();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  // Flips exactly count distinct bits below width.
  function automatic logic [63:0] flip_bits(logic [63:0] value, int count, int width);
    logic [63:0] flipped;
    int position;
    flipped = value;
    for (int n = 0; n < count && n < width; n++) begin
      do
        position = random_range(0, width - 1);
      while (flipped[position] != value[position]);
      flipped[position] = ~flipped[position];
    end
    return flipped;
  endfunction

  function automatic int count_ones(logic [3:0] bits);
    return int'(bits[0]) + int'(bits[1]) + int'(bits[2]) + int'(bits[3]);
  endfunction

  function automatic logic [23:0] word_net(int lane, int slot);
    return {net_base_known, 7'(slot), 4'(lane)};
  endfunction

  // Bases cover all 24 bits, and base plus index crosses a multiple of 64 in most wide entries. Bits
  // [23:8] come from an odd multiplier whose inverse is far above any entry count, so no entry's upper
  // part [23:6] is another's plus one and the carry into it never reaches a neighbour's nets.
  function automatic logic [23:0] gate_base(int lane, int slot);
    int entry;
    entry = lane * SLOTS + slot;
    return {16'(entry * 16'h9E37 + 16'h03A5), 2'(entry), 6'(entry * 23 + 40)};
  endfunction

  function automatic logic [63:0] map_value(logic [23:0] gate_net_base, int width, int port);
    return {30'd0, 1'b1, 3'(port), 6'(width - 1), gate_net_base};
  endfunction

  function automatic logic [15:0] map_address(int lane, int slot);
    return 16'h1000 + 16'(lane * 16'h400) + 16'(slot * 8);
  endfunction

  function automatic logic [63:0] width_mask(logic [5:0] width_m1);
    return (width_m1 == 6'd63) ? {64{1'b1}} : ((64'd1 << (width_m1 + 7'd1)) - 64'd1);
  endfunction

  function automatic bit engines_finished(int delta);
    for (int p = 0; p < 2; p++)
      if (offers[p].size() > 0 && int'(offers[p][0].delta) <= delta)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit engines_empty();
    return offers[0].size() == 0 && offers[1].size() == 0;
  endfunction

  function automatic bit returns_drained();
    for (int p = 0; p < PORTS; p++)
      if (returns[p].size() > 0 || gate_in_valid[p])
        return 1'b0;
    return 1'b1;
  endfunction

  // COMPARISON OF THE DESIGN WITH THE MODEL
  function automatic void compare_value(string port, logic [127:0] design_value, logic [127:0] model_value, bit control,
                                        string context_text);
    if (design_value !== model_value)
      fail($sformatf("mismatch on %s: design %0h, model %0h%s", port, design_value, model_value, context_text));
    if (control && $isunknown(design_value))
      fail($sformatf("unknown value on %s: %b", port, design_value));
    if (control && $isunknown(model_value))
      fail($sformatf("unknown value on %s in the model: %b", port, model_value));
  endfunction

  function automatic void compare_core();
    string context_text;
    for (int p = 0; p < 2; p++) begin
      compare_value($sformatf("word_in%0d_ready", p), 128'(dut_word_in_ready[p]), 128'(model_word_in_ready[p]), 1'b1, "");
      context_text = $sformatf(" (design valid %b net %h value %h delta %h, model valid %b net %h value %h delta %h)",
                               dut_word_out_valid[p], dut_word_out_net[p], dut_word_out_value[p], dut_word_out_delta[p],
                               model_word_out_valid[p], model_word_out_net[p], model_word_out_value[p], model_word_out_delta[p]);
      compare_value($sformatf("word_out%0d_valid", p), 128'(dut_word_out_valid[p]), 128'(model_word_out_valid[p]), 1'b1,
                    context_text);
      if (dut_word_out_valid[p] === 1'b1 && traffic_checks)
        armed_word_out[p] = 1'b1;
      if (armed_word_out[p]) begin
        compare_value($sformatf("word_out%0d_net", p), 128'(dut_word_out_net[p]), 128'(model_word_out_net[p]), 1'b0, context_text);
        compare_value($sformatf("word_out%0d_value", p), 128'(dut_word_out_value[p]), 128'(model_word_out_value[p]), 1'b0,
                      context_text);
        compare_value($sformatf("word_out%0d_delta", p), 128'(dut_word_out_delta[p]), 128'(model_word_out_delta[p]), 1'b0,
                      context_text);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      context_text = $sformatf(" (design %b %h, model %b %h)", dut_gate_out_valid[p], dut_gate_out_event[p],
                               model_gate_out_valid[p], model_gate_out_event[p]);
      compare_value($sformatf("gate_out%0d_valid", p), 128'(dut_gate_out_valid[p]), 128'(model_gate_out_valid[p]), 1'b1,
                    context_text);
      compare_value($sformatf("gate_in%0d_credit", p), 128'(dut_gate_in_credit[p]), 128'(model_gate_in_credit[p]), 1'b1, "");
      if (dut_gate_out_valid[p] !== 4'b0000 && traffic_checks)
        armed_gate_out[p] = 1'b1;
      if (armed_gate_out[p])
        compare_value($sformatf("gate_out%0d_event", p), 128'(dut_gate_out_event[p]), 128'(model_gate_out_event[p]), 1'b0,
                      context_text);
    end
    compare_value("seq_grant_ready", 128'(dut_seq_grant_ready), 128'(model_seq_grant_ready), 1'b1, "");
    compare_value("seq_done_valid", 128'(dut_seq_done_valid), 128'(model_seq_done_valid), 1'b1,
                  $sformatf(" (design delta %h, model delta %h)", dut_seq_done_delta, model_seq_done_delta));
    compare_value("seq_idle", 128'(dut_seq_idle), 128'(model_seq_idle), 1'b1, "");
    if (dut_seq_done_valid === 1'b1 && traffic_checks)
      armed_done = 1'b1;
    if (armed_done)
      compare_value("seq_done_delta", 128'(dut_seq_done_delta), 128'(model_seq_done_delta), 1'b0, "");
  endfunction

  function automatic void compare_reg();
    compare_value("reg_ack", 128'(dut_reg_ack), 128'(model_reg_ack), 1'b1, "");
    if (dut_reg_ack === 1'b1)
      armed_rdata = 1'b1;
    if (armed_rdata)
      compare_value("reg_rdata", 128'(dut_reg_rdata), 128'(model_reg_rdata), 1'b0,
                    $sformatf(" (address %h)", reg_addr));
  endfunction

  // REGISTER SHADOW
  function automatic void clear_core_state();
    net_base_known = '0;
    return_base_known = '0;
    lane_enable_known = 8'((1 << lanes) - 1);
    map_staged = 1'b0;
    map_staged_low = '0;
    expect_drop_word = 0;
    expect_late_word = 0;
    expect_drop_map = 0;
    expect_drop_return = 0;
    net_owner.delete();
    just_accepted.delete();
    for (int p = 0; p < PORTS; p++) begin
      credit_limit_known[p] = 16;
      outstanding[p] = 0;
      events_shown[p] = 0;
      credits_given[p] = 0;
      for (int k = 0; k < 3; k++)
        credits_given_before[p][k] = 0;
      credit_due[p].delete();
      in_credits[p] = 0;
      credits_received[p] = 0;
      returns[p].delete();
      credit_hold[p] = 1'b0;
    end
    for (int l = 0; l < MAX_LANES; l++)
      for (int s = 0; s < SLOTS; s++) begin
        held[l][s] = '0;
        fresh_out[l][s] = 1'b1;
        pending[l][s].delete();
        expected[l][s].delete();
        seen_word[l][s] = '0;
        seen_trail[l][s].delete();
        map_known[l][s] = '0;
        ret_events[l][s].delete();
        ret_state[l][s] = '0;
        ret_last[l][s] = '0;
        ret_emits[l][s] = 0;
        ret_touched[l][s] = 1'b0;
      end
  endfunction

  function automatic void forget_nets(logic [63:0] entry);
    if (entry[33] && entry[63:34] == '0)
      for (int i = 0; i <= int'(entry[29:24]); i++)
        net_owner.delete(int'(entry[23:0] + 24'(i)));
  endfunction

  function automatic void commit_map(int lane, int slot, logic [63:0] entry);
    forget_nets(map_known[lane][slot]);
    map_known[lane][slot] = entry;
    if (entry[33] && entry[63:34] == '0)
      for (int i = 0; i <= int'(entry[29:24]); i++) begin
        if (net_owner.exists(int'(entry[23:0] + 24'(i))))
          fail($sformatf("bench: map entries overlap at gate net %h", entry[23:0] + 24'(i)));
        net_owner[int'(entry[23:0] + 24'(i))] = lane * SLOTS + slot;
      end
  endfunction

  function automatic void apply_reg_write(logic [15:0] addr, logic [31:0] wdata);
    int lane;
    int slot;
    if (addr == 16'h0004)
      lane_enable_known = wdata[7:0] & 8'((1 << lanes) - 1);
    else if (addr == 16'h0008)
      net_base_known = wdata[12:0];
    else if (addr == 16'h000C)
      return_base_known = wdata[12:0];
    else if (addr >= 16'h0010 && addr <= 16'h002C && addr[1:0] == 2'b00)
      credit_limit_known[(addr - 16'h0010) >> 2] = (wdata[5:0] < 6'd16) ? 16 : int'(wdata[5:0]);
    else if (addr >= 16'h1000 && addr[1:0] == 2'b00) begin
      lane = int'((addr - 16'h1000) >> 10);
      slot = int'(addr[9:3]);
      if (lane < lanes) begin
        if (!addr[2]) begin
          map_staged_low = wdata;
          map_staged = 1'b1;
        end else if (map_staged)
          commit_map(lane, slot, {wdata, map_staged_low});
      end
    end
  endfunction

  function automatic logic [31:0] expected_read(logic [15:0] addr);
    int lane;
    if (addr[1:0] != 2'b00)
      return '0;
    if (addr == 16'h0000)
      return {16'h4D4C, 8'(lanes), 8'h01};
    if (addr == 16'h0004)
      return {24'd0, lane_enable_known};
    if (addr == 16'h0008)
      return {19'd0, net_base_known};
    if (addr == 16'h000C)
      return {19'd0, return_base_known};
    if (addr >= 16'h0010 && addr <= 16'h002C)
      return 32'(credit_limit_known[(addr - 16'h0010) >> 2]);
    if (addr == 16'h0040)
      return {16'(base), 13'd0, 1'b0, grant_open, 1'b1};
    if (addr == 16'h0044)
      return 32'((expect_drop_word > 16'hFFFF) ? 16'hFFFF : expect_drop_word);
    if (addr == 16'h0048)
      return 32'((expect_late_word > 16'hFFFF) ? 16'hFFFF : expect_late_word);
    if (addr == 16'h004C)
      return 32'((expect_drop_map > 16'hFFFF) ? 16'hFFFF : expect_drop_map);
    if (addr == 16'h0050)
      return 32'((expect_drop_return > 16'hFFFF) ? 16'hFFFF : expect_drop_return);
    if (addr >= 16'h1000) begin
      lane = int'((addr - 16'h1000) >> 10);
      if (lane >= lanes)
        return '0;
      return addr[2] ? map_known[lane][addr[9:3]][63:32] : map_known[lane][addr[9:3]][31:0];
    end
    return '0;
  endfunction

  // OUTBOUND EXPECTATION
  function automatic void record_accept(int port, offer_t offer);
    word_t word;
    word.value = offer.value;
    word.order = offer.delta;
    word.number = word_number;
    word.accepted = 32'(cycle);
    word_number++;
    if (measure_on)
      measured_accepts++;
    just_accepted.push_back({offer.net, word});
  endfunction

  // An event is placed in the cycle after its handshake, against the base of that cycle. One stamped at
  // or before the base while done is pending goes in at once, late against the delta after the granted one.
  function automatic void place_accepted();
    accepted_t accepted;
    logic [23:0] net;
    word_t word;
    int lane;
    int slot;
    int position;
    while (just_accepted.size() > 0) begin
      accepted = just_accepted.pop_front();
      net = accepted.net;
      word = accepted.word;
      lane = int'(net[3:0]);
      slot = int'(net[10:4]);
      if (lane >= lanes || net[23:11] != net_base_known || !lane_enable_known[lane]) begin
        expect_drop_word++;
        continue;
      end
      if (grant_open && dut_seq_done_valid === 1'b1 && int'(word.order) <= base) begin
        word.order = 32'(base + 1);
        expect_late_word++;
      end else if (int'(word.order) < base) begin
        word.order = 32'(base);
        expect_late_word++;
      end
      position = pending[lane][slot].size();
      while (position > 0 && pending[lane][slot][position - 1].order > word.order)
        position--;
      pending[lane][slot].insert(position, word);
    end
  endfunction

  function automatic void commit_word(int lane, int slot);
    word_t word;
    logic [63:0] entry;
    logic [63:0] mask;
    bit_event_t bit_event;
    int last_index;
    bit first;
    word = pending[lane][slot].pop_front();
    entry = map_known[lane][slot];
    if (!entry[33] || entry[63:34] != '0) begin
      expect_drop_map++;
      return;
    end
    mask = width_mask(entry[29:24]);
    if (!fresh_out[lane][slot])
      mask = mask & (held[lane][slot] ^ word.value);
    held[lane][slot] = word.value;
    fresh_out[lane][slot] = 1'b0;
    last_index = -1;
    for (int i = 0; i < 64; i++)
      if (mask[i])
        last_index = i;
    first = 1'b1;
    for (int i = 0; i < 64; i++)
      if (mask[i]) begin
        bit_event.net = entry[23:0] + 24'(i);
        bit_event.value = word.value[i];
        bit_event.port = entry[32:30];
        bit_event.first = first;
        bit_event.last = (i == last_index);
        bit_event.number = word.number;
        bit_event.order = word.order;
        bit_event.accepted = word.accepted;
        expected[lane][slot].push_back(bit_event);
        first = 1'b0;
      end
  endfunction

  // Every word stamped at or before the delta must have left the bridge.
  function automatic void check_delta_complete(int delta, string when);
    for (int l = 0; l < lanes; l++)
      for (int s = 0; s < SLOTS; s++) begin
        while (pending[l][s].size() > 0 && int'(pending[l][s][0].order) <= delta)
          commit_word(l, s);
        if (expected[l][s].size() > 0 && int'(expected[l][s][0].order) <= delta)
          fail($sformatf("%s for delta %0d while lane %0d slot %0d still owes %0d bit events (next gate net %h)",
                         when, delta, l, s, expected[l][s].size(), expected[l][s][0].net));
      end
  endfunction

  function automatic void schedule_return(int port, int lane, int slot, int index, bit value);
    return_t item;
    item.due = 32'(cycle + longint'(random_range(return_delay_min, return_delay_max)));
    item.raw = 1'b0;
    item.event_bits = '0;
    item.lane = 4'(lane);
    item.slot = 7'(slot);
    item.index = 6'(index);
    item.back = 2'd0;
    case (return_value_mode)
      0: item.value = value;
      1: item.value = !value;
      default: item.value = random32() % 2 == 0;
    endcase
    returns[port].push_back(item);
  endfunction

  function automatic void observe_gate_out(int port);
    logic [3:0] valid;
    logic [24:0] bit_bits;
    int count;
    int owner;
    int lane;
    int slot;
    bit_event_t bit_event;
    logic [31:0] group_word;
    logic [23:0] offset;
    valid = dut_gate_out_valid[port];
    if (valid === 4'b0000 || !traffic_checks)
      return;
    if (!(valid inside {4'b0001, 4'b0011, 4'b0111, 4'b1111}))
      fail($sformatf("gate_out%0d_valid %b: the events of a group must fill the slots from slot 0", port, valid));
    count = count_ones(valid);
    last_group_cycle = cycle;
    if (measure_on)
      measured_events += count;
    events_seen += count;
    group_word = '0;
    for (int j = 0; j < count; j++) begin
      bit_bits = dut_gate_out_event[port][25 * j +: 25];
      if (!net_owner.exists(int'(bit_bits[23:0])))
        fail($sformatf("gate_out%0d slot %0d: bit event on gate net %h, which no map entry covers", port, j, bit_bits[23:0]));
      owner = net_owner[int'(bit_bits[23:0])];
      lane = owner / SLOTS;
      slot = owner % SLOTS;
      while (expected[lane][slot].size() == 0 && pending[lane][slot].size() > 0)
        commit_word(lane, slot);
      if (expected[lane][slot].size() == 0)
        fail($sformatf("gate_out%0d slot %0d: bit event %h for lane %0d slot %0d, but no word for it is due",
                       port, j, bit_bits, lane, slot));
      bit_event = expected[lane][slot].pop_front();
      offset = bit_bits[23:0] - map_known[lane][slot][23:0];
      if (offset < 24'd64) begin
        seen_word[lane][slot][offset[5:0]] = bit_bits[24];
        seen_trail[lane][slot].push_back({32'(cycle), offset[5:0], bit_bits[24]});
      end
      if (bit_event.net != bit_bits[23:0] || bit_event.value != bit_bits[24] || int'(bit_event.port) != port)
        fail($sformatf("gate_out%0d slot %0d: bit event net %h value %0d, expected net %h value %0d on port %0d (lane %0d slot %0d)",
                       port, j, bit_bits[23:0], bit_bits[24], bit_event.net, bit_event.value, bit_event.port, lane, slot));
      if (j == 0)
        group_word = bit_event.number;
      else if (bit_event.number != group_word)
        fail($sformatf("gate_out%0d: one group carries bits of two words", port));
      if (j == count - 1 && count < 4 && !bit_event.last)
        fail($sformatf("gate_out%0d: group of %0d events before the last bits of its word", port, count));
      if (bit_event.first && latency_on) begin
        latency_samples++;
        if (int'(cycle - longint'(bit_event.accepted)) > latency_max)
          latency_max = int'(cycle - longint'(bit_event.accepted));
      end
      if (return_every > 0) begin
        return_counter++;
        if (return_counter % return_every == 0)
          schedule_return(port, lane, slot, int'(bit_bits[23:0] - map_known[lane][slot][23:0]), bit_bits[24]);
      end
    end
    // A group shown in cycle c was granted in c - 1 against the credit returned up to cycle c - 3.
    if (count + events_shown[port] - credits_given_before[port][2] > credit_limit_known[port])
      fail($sformatf("gate_out%0d: group of %0d sent with %0d events outstanding against a credit limit of %0d",
                     port, count, events_shown[port] - credits_given_before[port][2], credit_limit_known[port]));
    events_shown[port] += count;
    outstanding[port] += count;
    if (outstanding[port] > credit_limit_known[port])
      fail($sformatf("gate_out%0d: %0d events outstanding against a credit limit of %0d",
                     port, outstanding[port], credit_limit_known[port]));
    // Credits go back as the events arrive and never wait for done, because one delta can carry more
    // events for a port than its limit.
    for (int j = 0; j < count; j++)
      credit_due[port].push_back(cycle + longint'(random_range(credit_delay_min, credit_delay_max)));
  endfunction

  // RETURN EXPECTATION
  function automatic void observe_word_out(int port);
    logic [23:0] net;
    logic [63:0] value;
    logic [15:0] delta;
    logic [63:0] state;
    int lane;
    int slot;
    int match;
    emitted_t emitted;
    net = dut_word_out_net[port];
    value = dut_word_out_value[port];
    delta = dut_word_out_delta[port];
    lane = int'(net[3:0]);
    slot = int'(net[10:4]);
    if (net[23:11] != return_base_known)
      fail($sformatf("word_out%0d net %h: return base %h expected", port, net, return_base_known));
    if (lane >= lanes || lane % 2 != port)
      fail($sformatf("word_out%0d net %h: lane %0d does not belong to this port", port, net, lane));
    state = ret_state[lane][slot];
    match = -1;
    for (int k = 0; k < ret_events[lane][slot].size(); k++) begin
      state[ret_events[lane][slot][k].index] = ret_events[lane][slot][k].value;
      if (state == value && ret_events[lane][slot][k].delta == delta) begin
        match = k;
        break;
      end
    end
    if (match < 0)
      fail($sformatf("word_out%0d: word event lane %0d slot %0d value %h delta %h does not follow from the returned bits",
                     port, lane, slot, value, delta));
    for (int k = 0; k <= match; k++)
      void'(ret_events[lane][slot].pop_front());
    ret_state[lane][slot] = value;
    ret_last[lane][slot] = value;
    ret_emits[lane][slot]++;
    emitted.lane = 4'(lane);
    emitted.slot = 7'(slot);
    emitted.value = value;
    emitted.delta = delta;
    emitted_log.push_back(emitted);
  endfunction

  function automatic void check_returns_complete();
    logic [63:0] state;
    for (int l = 0; l < lanes; l++)
      for (int s = 0; s < SLOTS; s++)
        if (ret_touched[l][s]) begin
          state = ret_state[l][s];
          for (int k = 0; k < ret_events[l][s].size(); k++)
            state[ret_events[l][s][k].index] = ret_events[l][s][k].value;
          if (ret_emits[l][s] == 0)
            fail($sformatf("lane %0d slot %0d: bits returned since the core reset but no word event", l, s));
          if (state != ret_last[l][s])
            fail($sformatf("lane %0d slot %0d: last word event %h, but the returned bits give %h", l, s, ret_last[l][s], state));
        end
  endfunction

  function automatic void check_outbound_complete();
    for (int l = 0; l < lanes; l++)
      for (int s = 0; s < SLOTS; s++) begin
        while (pending[l][s].size() > 0)
          commit_word(l, s);
        if (expected[l][s].size() > 0)
          fail($sformatf("lane %0d slot %0d: %0d bit events never came out (next gate net %h)",
                         l, s, expected[l][s].size(), expected[l][s][0].net));
      end
  endfunction

  // CORE RESET
  // The link reset also clears the gate array's side: credits on the wire in both directions, its
  // outbound events and returns here, its counts when the reset is released.
  function automatic void enter_core_reset();
    traffic_checks = 1'b0;
    measure_on = 1'b0;
    armed_done = 1'b0;
    for (int p = 0; p < 2; p++) begin
      armed_word_out[p] = 1'b0;
      offers[p].delete();
      word_in_valid[p] = 1'b0;
      accepted_last[p] = 1'b0;
      offer_wait[p] = 0;
      previous_out_valid[p] = 1'b0;
    end
    for (int p = 0; p < PORTS; p++) begin
      armed_gate_out[p] = 1'b0;
      gate_in_valid[p] = 1'b0;
      credit_due[p].delete();
      returns[p].delete();
      gate_out_credit[p] = '0;
    end
    if (grant_open)
      next_grant = granted;
    grant_open = 1'b0;
    grant_seen = 1'b0;
    seq_grant_valid = 1'b0;
    seq_sent = 1'b0;
    seq_done_ready = 1'b0;
    grant_taken_last = 1'b0;
    done_seen = 1'b0;
    previous_done_valid = 1'b0;
  endfunction

  function automatic void leave_core_reset();
    clear_core_state();
    initial_credits_checked = 1'b0;
    traffic_checks = 1'b1;
  endfunction

  function automatic void drive_core_reset();
    if (core_reset_hold > 0) begin
      if (core_rst_n !== 1'b0) begin
        core_rst_n = 1'b0;
        core_reset_from = cycle;
        core_reset_released = 1'b0;
        enter_core_reset();
      end
      core_reset_hold--;
    end else if (core_rst_n !== 1'b1) begin
      core_rst_n = 1'b1;
      core_reset_until = cycle;
      core_reset_released = 1'b1;
      leave_core_reset();
    end
    if (!compare_core_on && core_rst_n === 1'b0 && cycle >= core_reset_from + 5)
      compare_core_on = 1'b1;
  endfunction

  // No port may accept anything while the core is in reset or sweeping its memories.
  function automatic void check_reset_window();
    bit closed;
    if (!compare_core_on || cycle < core_reset_from + 4)
      return;
    closed = (core_rst_n === 1'b0) || (core_reset_released && cycle < core_reset_until + 128);
    if (closed) begin
      for (int p = 0; p < 2; p++)
        if (dut_word_in_ready[p] !== 1'b0)
          fail($sformatf("word_in%0d_ready high during core reset or sweep", p));
      for (int p = 0; p < PORTS; p++)
        if (dut_gate_out_valid[p] !== 4'b0000 || dut_gate_in_credit[p] !== 1'b0)
          fail($sformatf("gate port %0d active during core reset or sweep", p));
      if (dut_seq_grant_ready !== 1'b0 || dut_seq_done_valid !== 1'b0 || dut_seq_idle !== 1'b0)
        fail("sequencer handshake active during core reset or sweep");
    end
    // The four initial credits wait for the first grant after the sweep.
    if (core_reset_released && !initial_credits_checked && cycle >= core_reset_until + 170 && grant_seen
        && cycle >= first_grant_cycle + 8) begin
      initial_credits_checked = 1'b1;
      for (int p = 0; p < PORTS; p++)
        if (credits_received[p] < INBOUND_DEPTH)
          fail($sformatf("gate_in%0d_credit: %0d of the four initial credits after the sweep", p, credits_received[p]));
    end
  endfunction

  // CORE CYCLE
  // Outputs come from flops, so they are read in the middle of the cycle and the inputs for the
  // next edge are set at the same time. A clock that starts unknown or at one falls at time 0,
  // which is not a cycle.
  always @(negedge core_clk)
    if ($realtime > 0.0)
      core_step();

  function automatic void core_step();
    return_t item;
    int count;
    int delta;
    cycle++;
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: run %s still going after %0d core cycles", test_name, cycle_limit));
    drive_core_reset();
    if (compare_core_on)
      compare_core();
    check_reset_window();
    idle_seen = dut_seq_idle === 1'b1;

    // seq_idle is a flop, so it shows what the bridge held in the cycle before
    if (idle_seen && traffic_checks && core_reset_released && cycle > core_reset_until + 130)
      if (last_group_cycle == cycle - 1 || last_word_out_cycle == cycle - 1 || last_return_cycle == cycle - 2
          || last_due_accept_cycle == cycle - 2)
        fail("seq_idle high while the cycle before held a bit event, a word event, a returning bit or a word of the granted delta");

    // gate array, outbound side
    for (int p = 0; p < PORTS; p++)
      observe_gate_out(p);
    for (int p = 0; p < PORTS; p++)
      if (traffic_checks && dut_gate_in_credit[p] === 1'b1) begin
        if (!grant_seen)
          fail($sformatf("gate_in%0d_credit before the first grant after the core reset", p));
        in_credits[p]++;
        credits_received[p]++;
        last_in_credit_cycle[p] = cycle;
        if (in_credits[p] > INBOUND_DEPTH)
          fail($sformatf("gate_in%0d_credit: %0d credits held against %0d buffer entries", p, in_credits[p], INBOUND_DEPTH));
      end

    // sequencer
    if (grant_taken_last) begin
      seq_grant_valid = 1'b0;
      grant_taken_last = 1'b0;
    end
    if (traffic_checks && previous_done_valid && !previous_done_ready)
      if (dut_seq_done_valid !== 1'b1 || dut_seq_done_delta !== previous_done_delta)
        fail("seq_done_valid fell or seq_done_delta changed without a handshake");
    place_accepted();
    if (traffic_checks && dut_seq_done_valid === 1'b1 && !done_seen) begin
      done_seen = 1'b1;
      if (!grant_open)
        fail("seq_done_valid with no grant open");
      if (dut_seq_done_delta !== 16'(granted))
        fail($sformatf("seq_done_delta %h, granted delta %h", dut_seq_done_delta, 16'(granted)));
      if (!sent_history[1] || cycle - 2 <= grant_cycle)
        fail("seq_done_valid before seq_sent was seen high after the grant");
      if (last_group_cycle >= cycle - 1)
        fail("seq_done_valid in the cycle after a bit event was shown");
      check_delta_complete(granted, "seq_done_valid");
    end
    if (!seq_grant_valid && traffic_checks && core_rst_n === 1'b1 && !grant_open && next_grant <= grant_limit
        && (grant_force || (idle_seen && returns_drained()))) begin
      seq_grant_valid = 1'b1;
      seq_grant_delta = 16'(next_grant);
      grant_force = 1'b0;
    end
    seq_done_ready = traffic_checks && chance(done_ready_percent);
    if (seq_grant_valid && sent_through_grant)
      seq_sent = grant_seen && engines_finished(next_grant) && !sent_hold;
    else
      seq_sent = grant_seen && !seq_grant_valid && ((engines_finished(granted) && !sent_hold) || sent_force);
    if (idle_check_on && traffic_checks && grant_seen && !grant_open && returns_drained() && !idle_seen)
      idle_wait++;
    else
      idle_wait = 0;
    if (idle_wait > 400)
      fail("seq_idle stays low after the done handshake with nothing of the granted delta left to send or return");

    // engines
    for (int p = 0; p < 2; p++) begin
      if (accepted_last[p]) begin
        void'(offers[p].pop_front());
        word_in_valid[p] = 1'b0;
        accepted_last[p] = 1'b0;
        offer_wait[p] = 0;
      end
      if (!word_in_valid[p] && offers[p].size() > 0 && core_rst_n === 1'b1) begin
        if (offer_wait[p] >= int'(offers[p][0].gap) && cycle >= longint'(offers[p][0].start)) begin
          word_in_valid[p] = 1'b1;
          word_in_net[p] = offers[p][0].net;
          word_in_value[p] = offers[p][0].value;
          word_in_delta[p] = offers[p][0].delta[15:0];
        end else if (offer_wait[p] < int'(offers[p][0].gap))
          offer_wait[p]++;
      end
    end

    // consumer
    for (int p = 0; p < 2; p++) begin
      if (traffic_checks && previous_out_valid[p] && !previous_out_ready[p])
        if (dut_word_out_valid[p] !== 1'b1
            || {dut_word_out_net[p], dut_word_out_value[p], dut_word_out_delta[p]} !== previous_out_word[p])
          fail($sformatf("word_out%0d: valid fell or the event changed without a handshake", p));
      word_out_ready[p] = chance(consumer_percent);
    end

    // gate array, credits and returns
    for (int p = 0; p < PORTS; p++) begin
      count = 0;
      if (!credit_hold[p])
        while (count < 4 && credit_due[p].size() > 0 && credit_due[p][0] <= cycle) begin
          void'(credit_due[p].pop_front());
          count++;
        end
      gate_out_credit[p] = 3'(count);
      outstanding[p] -= count;
      credits_given[p] += count;
      credits_given_before[p][2] = credits_given_before[p][1];
      credits_given_before[p][1] = credits_given_before[p][0];
      credits_given_before[p][0] = credits_given[p];

      gate_in_valid[p] = 1'b0;
      if (core_rst_n === 1'b1 && gate_in_probe[p]) begin
        gate_in_valid[p] = 1'b1;
        gate_in_event[p] = gate_in_probe_event[p];
        gate_in_probe[p] = 1'b0;
      end else if (traffic_checks && overrun_left[p] > 0 && in_credits[p] == 0 && cycle > last_in_credit_cycle[p] + 8) begin
        // With every credit spent and none owed for a while, the buffer is full and the event must be dropped.
        overrun_left[p]--;
        gate_in_event[p] = overrun_event[p];
        expect_drop_return++;
        gate_in_valid[p] = 1'b1;
        last_return_cycle = cycle;
      end else if (traffic_checks && returns[p].size() > 0 && int'(returns[p][0].due) <= int'(cycle) && in_credits[p] > 0) begin
        item = returns[p].pop_front();
        in_credits[p]--;
        if (item.raw) begin
          gate_in_event[p] = item.event_bits;
          expect_drop_return++;
        end else begin
          delta = granted - int'(item.back);
          gate_in_event[p] = {item.value, 5'd0, 2'(delta), item.lane, item.slot, item.index};
          ret_events[item.lane][item.slot].push_back({item.index, item.value, 16'(delta + 1)});
          ret_touched[item.lane][item.slot] = 1'b1;
        end
        gate_in_valid[p] = 1'b1;
        last_return_cycle = cycle;
      end
    end

    // +trace_from and +trace_to print the handshakes of a window of cycles
    if (cycle >= trace_from && cycle < trace_to) begin
      $display("cycle %0d: word_in v%b%b r%b%b grant %b%b done %b%b sent %b idle %b", cycle, word_in_valid[1], word_in_valid[0],
               dut_word_in_ready[1], dut_word_in_ready[0], seq_grant_valid, dut_seq_grant_ready, dut_seq_done_valid,
               seq_done_ready, seq_sent, dut_seq_idle);
      for (int p = 0; p < PORTS; p++)
        if (dut_gate_out_valid[p] != 0 || model_gate_out_valid[p] != 0 || gate_out_credit[p] != 0 || outstanding[p] != 0)
          $display("    gate_out%0d design %h model %h outstanding %0d credit %0d limit %0d", p, dut_gate_out_valid[p],
                   model_gate_out_valid[p], outstanding[p], gate_out_credit[p], credit_limit_known[p]);
    end

    // transfers at the coming edge
    for (int p = 0; p < 2; p++)
      if (traffic_checks && word_in_valid[p] && dut_word_in_ready[p] === 1'b1) begin
        accepted_last[p] = 1'b1;
        accepted_count[p]++;
        taken_log[p].push_back(cycle);
        if (!grant_seen || int'(offers[p][0].delta) <= granted)
          last_due_accept_cycle = cycle;
        record_accept(p, offers[p][0]);
      end
    for (int p = 0; p < 2; p++) begin
      if (traffic_checks && dut_word_out_valid[p] === 1'b1 && word_out_ready[p])
        observe_word_out(p);
      if (dut_word_out_valid[p] === 1'b1)
        last_word_out_cycle = cycle;
      previous_out_valid[p] = dut_word_out_valid[p] === 1'b1;
      previous_out_ready[p] = word_out_ready[p];
      previous_out_word[p] = {dut_word_out_net[p], dut_word_out_value[p], dut_word_out_delta[p]};
    end
    if (seq_grant_valid && dut_seq_grant_ready === 1'b1) begin
      grant_taken_last = 1'b1;
      granted = next_grant;
      base = granted;
      next_grant = granted + 1;
      grant_open = 1'b1;
      if (!grant_seen)
        first_grant_cycle = cycle;
      grant_seen = 1'b1;
      grant_cycle = cycle;
      done_seen = 1'b0;
    end
    if (traffic_checks && dut_seq_done_valid === 1'b1 && seq_done_ready) begin
      grant_open = 1'b0;
      base = granted + 1;
      last_done = granted;
      done_cycle = cycle;
      done_count++;
    end
    previous_done_valid = traffic_checks && dut_seq_done_valid === 1'b1;
    previous_done_ready = seq_done_ready;
    previous_done_delta = dut_seq_done_delta;
    sent_history[1] = sent_history[0];
    sent_history[0] = seq_sent;

    if (measure_on) begin
      measured_cycles++;
      if (measured_cycles >= measure_window) begin
        measure_on = 1'b0;
        measure_end_ns = $realtime;
      end
    end
  endfunction

  // REGISTER CYCLE
  always @(negedge reg_clk)
    if ($realtime > 0.0)
      reg_step();

  function automatic void reg_step();
    reg_cycle++;
    if (reg_reset_hold > 0) begin
      if (reg_rst_n !== 1'b0) begin
        reg_rst_n = 1'b0;
        reg_reset_from = reg_cycle;
      end
      reg_reset_hold--;
      if (host_state == 1) begin
        reg_abandoned[int'(host_op.id)] = 1'b1;
        reg_results[int'(host_op.id)] = '0;
      end
      host_state = 0;
      reg_req = 1'b0;
    end else if (reg_rst_n !== 1'b1)
      reg_rst_n = 1'b1;
    if (!compare_reg_on && reg_rst_n === 1'b0 && reg_cycle >= reg_reset_from + 4)
      compare_reg_on = 1'b1;
    if (compare_reg_on)
      compare_reg();
    if (compare_reg_on && reg_rst_n === 1'b0 && reg_cycle >= reg_reset_from + 3 && dut_reg_ack !== 1'b0)
      fail("reg_ack high while the register reset is applied");
    if (reg_rst_n !== 1'b1)
      return;

    if (host_state == 2) begin
      host_wait++;
      if (dut_reg_ack === 1'b0)
        host_state = 0;
      else if (host_wait > 600)
        fail("reg_ack stays high after reg_req fell");
    end
    if (host_state == 1) begin
      host_wait++;
      if (dut_reg_ack === 1'b1) begin
        reg_req = 1'b0;
        if (host_op.write)
          apply_reg_write(host_op.addr, host_op.wdata);
        reg_results[int'(host_op.id)] = dut_reg_rdata;
        host_state = 2;
        host_wait = 0;
      end else if (host_wait > 600)
        fail($sformatf("no reg_ack for the request at %h", host_op.addr));
    end
    if (host_state == 0 && reg_ops.size() > 0) begin
      host_op = reg_ops.pop_front();
      reg_req = 1'b1;
      reg_write = host_op.write;
      reg_addr = host_op.addr;
      reg_wdata = host_op.wdata;
      host_state = 1;
      host_wait = 0;
    end
  endfunction

  // SCENARIO STEPS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_reg_cycles(int count);
    longint stop_at;
    stop_at = reg_cycle + count;
    while (reg_cycle < stop_at)
      @(posedge core_clk);
  endtask

  task automatic wait_core_active();
    longint start;
    start = cycle;
    forever begin
      @(posedge core_clk);
      if (core_rst_n === 1'b1 && core_reset_released && cycle >= core_reset_until + 128 && idle_seen)
        break;
      if (cycle - start > 2000)
        fail("the bridge did not become active after the core reset");
    end
  endtask

  task automatic apply_core_reset(int hold);
    core_reset_hold = hold;
    while (core_reset_hold > 0 || core_rst_n !== 1'b1)
      @(posedge core_clk);
  endtask

  task automatic reg_access(bit write, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int id;
    id = reg_next_id;
    reg_next_id++;
    reg_ops.push_back({write, addr, wdata, 32'(id)});
    while (!reg_results.exists(id))
      @(posedge core_clk);
    rdata = reg_results[id];
  endtask

  task automatic reg_write_word(logic [15:0] addr, logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_expect(logic [15:0] addr);
    logic [31:0] value;
    reg_access(1'b0, addr, '0, value);
    if (value !== expected_read(addr))
      fail($sformatf("register %h reads %h, expected %h", addr, value, expected_read(addr)));
  endtask

  task automatic load_map_base(int lane, int slot, logic [23:0] gate_net_base, int width, int port);
    logic [63:0] entry;
    entry = map_value(gate_net_base, width, port);
    reg_write_word(map_address(lane, slot), entry[31:0]);
    reg_write_word(map_address(lane, slot) + 16'd4, entry[63:32]);
  endtask

  task automatic load_map(int lane, int slot, int width, int port);
    load_map_base(lane, slot, gate_base(lane, slot), width, port);
  endtask

  task automatic bring_up();
    logic [31:0] id;
    wait_core_active();
    reg_access(1'b0, 16'h0000, '0, id);
    if (id[31:16] != 16'h4D4C || id[7:0] != 8'h01 || id[15:8] < 8'd5 || id[15:8] > 8'd8)
      fail($sformatf("ID register reads %h", id));
    lanes = int'(id[15:8]);
    lane_enable_known = 8'((1 << lanes) - 1);
  endtask

  function automatic void send_word(int port, int lane, int slot, logic [63:0] value, int delta, int gap);
    offer_t offer;
    offer.net = word_net(lane, slot);
    offer.value = value;
    offer.delta = 32'(delta);
    offer.gap = 16'(gap);
    offer.start = '0;
    offers[port].push_back(offer);
  endfunction

  function automatic void send_word_at(int port, int lane, int slot, logic [63:0] value, int delta, longint at);
    offer_t offer;
    offer.net = word_net(lane, slot);
    offer.value = value;
    offer.delta = 32'(delta);
    offer.gap = '0;
    offer.start = 32'(at);
    offers[port].push_back(offer);
  endfunction

  function automatic void send_raw_word(int port, logic [23:0] net, logic [63:0] value, int delta);
    offer_t offer;
    offer.net = net;
    offer.value = value;
    offer.delta = 32'(delta);
    offer.gap = '0;
    offer.start = '0;
    offers[port].push_back(offer);
  endfunction

  function automatic void send_return(int port, int lane, int slot, int index, bit value, longint due, int back);
    return_t item;
    item.due = 32'(due);
    item.raw = 1'b0;
    item.event_bits = '0;
    item.lane = 4'(lane);
    item.slot = 7'(slot);
    item.index = 6'(index);
    item.value = value;
    item.back = 2'(back);
    returns[port].push_back(item);
  endfunction

  function automatic void send_bad_return(int port, logic [24:0] event_bits);
    return_t item;
    item = '0;
    item.raw = 1'b1;
    item.event_bits = event_bits;
    returns[port].push_back(item);
  endfunction

  task automatic wait_grant(int delta);
    longint start;
    start = cycle;
    while (!(grant_open && granted == delta)) begin
      @(posedge core_clk);
      if (cycle - start > 5000)
        fail($sformatf("delta %0d was never granted", delta));
    end
  endtask

  task automatic wait_done(int delta);
    longint start;
    start = cycle;
    while (last_done < delta) begin
      @(posedge core_clk);
      if (cycle - start > 12000)
        fail($sformatf("no done for delta %0d", delta));
    end
  endtask

  task automatic wait_accepted(int port, int count);
    longint start;
    start = cycle;
    while (accepted_count[port] < count) begin
      @(posedge core_clk);
      if (cycle - start > 5000)
        fail($sformatf("word_in%0d: only %0d of %0d words accepted", port, accepted_count[port], count));
    end
  endtask

  task automatic wait_quiet();
    longint start;
    start = cycle;
    forever begin
      @(posedge core_clk);
      if (engines_empty() && !grant_open && next_grant > grant_limit && returns_drained() && idle_seen)
        break;
      if (cycle - start > 12000)
        fail($sformatf("the bridge did not drain at the end of the run (words left %0d %0d, grant open %b, next grant %0d of %0d, returns drained %b, seq_idle %b)",
                       offers[0].size(), offers[1].size(), grant_open, next_grant, grant_limit, returns_drained(), idle_seen));
    end
  endtask

  task automatic final_checks();
    wait_quiet();
    wait_cycles(8);
    check_outbound_complete();
    check_returns_complete();
    reg_expect(16'h0044);
    reg_expect(16'h0048);
    reg_expect(16'h004C);
    reg_expect(16'h0050);
    reg_expect(16'h0040);
  endtask

  // The run's plan of drops and late words, so that a run cannot pass by dropping what it meant to test.
  function automatic void check_counts(int drop_word, int late_word, int drop_map, int drop_return);
    if (expect_drop_word != drop_word || expect_late_word != late_word || expect_drop_map != drop_map
        || expect_drop_return != drop_return)
      fail($sformatf("bench: %0d dropped, %0d late, %0d map drops and %0d return drops, the run planned %0d %0d %0d %0d",
                     expect_drop_word, expect_late_word, expect_drop_map, expect_drop_return,
                     drop_word, late_word, drop_map, drop_return));
  endfunction

  function automatic int emitted_count(int lane, int slot);
    int count;
    count = 0;
    foreach (emitted_log[k])
      if (int'(emitted_log[k].lane) == lane && int'(emitted_log[k].slot) == slot)
        count++;
    return count;
  endfunction

  function automatic void expect_emitted(int lane, int slot, int index, logic [63:0] value, int delta);
    int count;
    count = 0;
    foreach (emitted_log[k])
      if (int'(emitted_log[k].lane) == lane && int'(emitted_log[k].slot) == slot) begin
        if (count == index) begin
          if (emitted_log[k].value != value || emitted_log[k].delta != 16'(delta))
            fail($sformatf("lane %0d slot %0d word event %0d: value %h delta %h, expected %h delta %h",
                           lane, slot, index, emitted_log[k].value, emitted_log[k].delta, value, 16'(delta)));
          return;
        end
        count++;
      end
    fail($sformatf("lane %0d slot %0d: word event %0d missing", lane, slot, index));
  endfunction

  function automatic void expect_emitted_count(int lane, int slot, int count);
    if (emitted_count(lane, slot) != count)
      fail($sformatf("lane %0d slot %0d: %0d word events, expected %0d", lane, slot, emitted_count(lane, slot), count));
  endfunction

  // CASES TIMED TO THE CYCLE
  task automatic wait_until(longint at);
    while (cycle < at)
      @(posedge core_clk);
  endtask

  // Runs the deltas before this one empty, then holds seq_sent low after its grant. grant_cycle is
  // then the case's cycle 0.
  task automatic open_delta(int delta);
    sent_hold = 1'b0;
    grant_limit = delta - 1;
    wait_done(delta - 1);
    sent_hold = 1'b1;
    grant_limit = delta;
    wait_grant(delta);
    for (int p = 0; p < 2; p++)
      taken_log[p].delete();
  endtask

  function automatic void release_sent();
    sent_hold = 1'b0;
    sent_force = 1'b0;
  endfunction

  function automatic void expect_taken(string name, int port, int nth, longint at);
    if (taken_log[port].size() <= nth)
      fail($sformatf("%s: word_in%0d took %0d words, expected a word %0d in cycle %0d", name, port,
                     taken_log[port].size(), nth, at));
    else if (taken_log[port][nth] != at)
      fail($sformatf("%s: word_in%0d took word %0d in cycle %0d, expected %0d", name, port, nth, taken_log[port][nth], at));
  endfunction

  // Every bit event of the net since its trail was cleared must lie strictly between the two cycles.
  function automatic void expect_trail_within(string name, int lane, int slot, longint opened, longint closed);
    if (seen_trail[lane][slot].size() == 0)
      fail($sformatf("%s: no bit event of lane %0d slot %0d", name, lane, slot));
    for (int k = 0; k < seen_trail[lane][slot].size(); k++)
      if (longint'(seen_trail[lane][slot][k].cycle) <= opened || longint'(seen_trail[lane][slot][k].cycle) >= closed)
        fail($sformatf("%s: bit event of lane %0d slot %0d in cycle %0d, outside cycles %0d to %0d", name, lane, slot,
                       seen_trail[lane][slot][k].cycle, opened + 1, closed - 1));
  endfunction

  // back counts from the newest bit event of the net, 0 being the last
  function automatic void expect_last_bit(string name, int lane, int slot, int back, int index, bit value);
    seen_t seen;
    if (seen_trail[lane][slot].size() <= back) begin
      fail($sformatf("%s: lane %0d slot %0d has only %0d bit events", name, lane, slot, seen_trail[lane][slot].size()));
      return;
    end
    seen = seen_trail[lane][slot][seen_trail[lane][slot].size() - 1 - back];
    if (int'(seen.index) != index || seen.value != value)
      fail($sformatf("%s: bit event %0d from the end of lane %0d slot %0d sets bit %0d to %0d, expected bit %0d to %0d",
                     name, back, lane, slot, seen.index, seen.value, index, value));
  endfunction

  function automatic void expect_seen(string name, int lane, int slot, logic [7:0] value);
    if (seen_word[lane][slot][7:0] != value)
      fail($sformatf("%s: the gate array holds %h for lane %0d slot %0d, expected %h", name,
                     seen_word[lane][slot][7:0], lane, slot, value));
  endfunction

  // RUN: SUSTAINED WORKLOAD
  task automatic run_workload();
    int slot_of [MAX_LANES];
    logic [63:0] value_of [MAX_LANES];
    int warm;
    int window;
    int tail;
    int total;
    int lane;
    int changed;
    real events_per_lane;
    real accepts;
    warm = 200;
    window = 1200;
    tail = 150;
    bring_up();
    return_every = 8;
    return_delay_min = 4;
    return_delay_max = 12;
    return_value_mode = 2;
    for (int l = 0; l < lanes; l++) begin
      slot_of[l] = 3 + 8 * l;
      load_map(l, slot_of[l], 64, l);
    end

    // first write of every slot
    next_grant = 40;
    grant_limit = 40;
    for (int l = 0; l < lanes; l++) begin
      value_of[l] = random64();
      send_word(l % 2, l, slot_of[l], value_of[l], 40, 0);
    end
    wait_done(40);

    // Steady stream, 2 x LANES changed bits a word on average. It is offered only once its delta is
    // granted: words held back in the queue before the grant would sit in the overflow regions, and the
    // one spill a cycle would then halve the rate for as long as the stream lasts.
    sent_hold = 1'b1;
    grant_limit = 41;
    wait_grant(41);
    total = 2 * (warm + window + tail);
    for (int k = 0; k < total; k++) begin
      lane = k % lanes;
      changed = 4 * ((2 * lanes * (k + 1)) / 4 - (2 * lanes * k) / 4);
      value_of[lane] = flip_bits(value_of[lane], changed, 64);
      send_word(k % 2, lane, slot_of[lane], value_of[lane], 41, 0);
    end
    sent_hold = 1'b0;
    while (accepted_count[0] + accepted_count[1] < lanes + 2 * warm)
      @(posedge core_clk);
    measure_window = window;
    measured_cycles = 0;
    measured_events = 0;
    measured_accepts = 0;
    measure_start_ns = $realtime;
    measure_on = 1'b1;
    while (measure_on)
      @(posedge core_clk);
    events_per_lane = real'(measured_events) / real'(lanes * window);
    accepts = real'(measured_accepts) / real'(window);
    $display("FIGURE bit_events_per_lane_cycle %0.3f", events_per_lane);
    $display("FIGURE word_accepts_per_cycle %0.3f", accepts);
    $display("FIGURE workload_window_start_ns %0.1f", measure_start_ns);
    $display("FIGURE workload_window_end_ns %0.1f", measure_end_ns);
    wait_done(41);
    final_checks();
    check_counts(0, 0, 0, 0);
    if (events_per_lane < 4.0)
      fail($sformatf("bit_events_per_lane_cycle %0.3f is below 4.0", events_per_lane));
    if (accepts < 2.0)
      fail($sformatf("word_accepts_per_cycle %0.3f is below 2.0", accepts));
  endtask

  // RUN: UNCONTENDED LATENCY
  task automatic run_latency();
    int lane;
    int slot;
    logic [63:0] value;
    bring_up();
    load_map(2, 40, 64, 5);
    load_map(lanes - 1, 41, 20, 2);
    value = random64();
    next_grant = 7;
    latency_on = 1'b1;
    for (int n = 0; n < 3; n++) begin
      sent_hold = 1'b1;
      grant_limit = 7 + n;
      wait_grant(7 + n);
      wait_cycles(6);
      lane = (n == 1) ? lanes - 1 : 2;
      slot = (n == 1) ? 41 : 40;
      value = flip_bits(value, 3, 20);
      send_word(n % 2, lane, slot, value, 7 + n, 0);
      while (!engines_empty())
        @(posedge core_clk);
      wait_cycles(30);
      sent_hold = 1'b0;
      wait_done(7 + n);
    end
    latency_on = 1'b0;
    $display("FIGURE first_bit_latency_cycles %0d", latency_max);
    if (latency_samples != 3)
      fail($sformatf("%0d latency samples, expected 3", latency_samples));
    final_checks();
    check_counts(0, 0, 0, 0);
    if (latency_max > 8)
      fail($sformatf("first_bit_latency_cycles %0d is above 8", latency_max));
  endtask

  // RUN: RANDOM TRAFFIC WITH CREDIT STARVATION
  // Declared in the module, not in the task, because the forked loop must see the task clear it,
  // and some simulators give a forked process its own copy of the task's automatic variables.
  bit starving;

  task automatic run_starvation();
    int entry_lane [$];
    int entry_slot [$];
    logic [63:0] plan [MAX_LANES][SLOTS];
    int lane;
    int slot;
    int width;
    int pick;
    int count;
    int first_delta;
    logic [63:0] value;
    bring_up();
    reg_write_word(16'h0014, 32'd5);
    reg_write_word(16'h001C, 32'd40);
    reg_write_word(16'h0028, 32'd63);
    reg_expect(16'h0014);
    for (int l = 0; l < lanes; l++) begin
      entry_lane.push_back(l);
      entry_slot.push_back(random_range(0, 63) * 2 + l % 2);
    end
    for (int n = 0; n < 4; n++) begin
      entry_lane.push_back(random_range(0, lanes - 1));
      entry_slot.push_back(n * 2 + 1 + 2 * ((n + 1) % 2));
    end
    foreach (entry_lane[k]) begin
      width = random_range(8, 64);
      load_map(entry_lane[k], entry_slot[k], width, (k == 0) ? 3 : random_range(0, PORTS - 1));
      plan[entry_lane[k]][entry_slot[k]] = '0;
    end
    credit_delay_min = 0;
    credit_delay_max = 12;
    return_every = 5;
    return_delay_min = 2;
    return_delay_max = 40;
    return_value_mode = 2;
    consumer_percent = 70;
    done_ready_percent = 60;

    // Slots with an odd number go through port 1, so the order of one slot's words is that of one port.
    first_delta = 300;
    for (int d = 0; d < 12; d++)
      for (int p = 0; p < 2; p++) begin
        count = random_range(0, 12);
        for (int n = 0; n < count; n++) begin
          do
            pick = random_range(0, entry_lane.size() - 1);
          while (entry_slot[pick] % 2 != p);
          lane = entry_lane[pick];
          slot = entry_slot[pick];
          if (chance(10))
            value = random64();
          else
            value = flip_bits(plan[lane][slot], random_range(0, 12), 64);
          plan[lane][slot] = value;
          send_word(p, lane, slot, value, first_delta + d, chance(70) ? 0 : random_range(1, 5));
        end
      end
    next_grant = first_delta;
    grant_limit = first_delta + 11;

    starving = 1'b1;
    fork
      while (starving) begin
        int victims [2];
        victims[0] = random_range(0, PORTS - 1);
        victims[1] = random_range(0, PORTS - 1);
        credit_hold[victims[0]] = 1'b1;
        credit_hold[victims[1]] = 1'b1;
        wait_cycles(random_range(40, 100));
        credit_hold[victims[0]] = 1'b0;
        credit_hold[victims[1]] = 1'b0;
        wait_cycles(random_range(50, 150));
      end
    join_none
    // A limit lowered below the events outstanding on a starved port sends nothing until they return.
    wait_done(first_delta + 3);
    credit_hold[3] = 1'b1;
    wait_cycles(60);
    reg_write_word(16'h001C, 32'd16);
    credit_hold[3] = 1'b0;
    wait_done(first_delta + 11);
    starving = 1'b0;
    wait_cycles(200);
    for (int p = 0; p < PORTS; p++)
      credit_hold[p] = 1'b0;
    final_checks();
    check_counts(0, 0, 0, 0);
  endtask

  // From cycle FROM, closes delta ZERO with seq_sent held high, then grants deltas up to ZERO + 4 and waits
  // for done(ZERO + 4). OPENED is the cycle of that last grant.
  task automatic move_window_by_four(int zero, longint from, output longint opened);
    wait_until(from);
    sent_force = 1'b1;
    grant_limit = zero + 4;
    wait_done(zero);
    release_sent();
    wait_grant(zero + 4);
    opened = grant_cycle;
    wait_done(zero + 4);
  endtask

  // COUNTEREXAMPLE skid_order_both_new
  // N (lane 0, slot 5) waits beyond the window in both heads, and each port then puts one more N into
  // its skid entry, port 1 a cycle first. Both skid entries reach the heads in one cycle when the window
  // moves, and port 1's must still be stored first.
  task automatic skid_order_both_new();
    string name;
    int zero;
    longint start;
    longint opened;
    name = "skid_order_both_new";
    seen_trail[0][5].delete();
    open_delta(next_grant);
    zero = granted;
    start = grant_cycle;
    send_word_at(0, 0, 5, 64'h01, zero + 4, start + 2);
    send_word_at(1, 0, 5, 64'h03, zero + 4, start + 2);
    send_word_at(1, 0, 5, 64'h07, zero + 4, start + 3);
    send_word_at(0, 0, 5, 64'h0F, zero + 4, start + 4);
    move_window_by_four(zero, start + 4, opened);

    expect_taken(name, 0, 0, start + 2);
    expect_taken(name, 1, 0, start + 2);
    expect_taken(name, 1, 1, start + 3);
    expect_taken(name, 0, 1, start + 4);
    expect_trail_within(name, 0, 5, opened, done_cycle);
    expect_last_bit(name, 0, 5, 1, 2, 1'b1);
    expect_last_bit(name, 0, 5, 0, 3, 1'b1);
    expect_seen(name, 0, 5, 8'h0F);
  endtask

  // COUNTEREXAMPLE skid_passed_by_other_head
  // Port 0 holds M (lane 1, slot 9) beyond the window in its head and N in its skid entry, taken in the
  // same cycle as port 1's N. M and port 1's N can be stored together, which must not let port 1's N
  // pass port 0's.
  task automatic skid_passed_by_other_head();
    string name;
    int zero;
    longint start;
    longint opened;
    name = "skid_passed_by_other_head";
    seen_trail[0][5].delete();
    seen_trail[1][9].delete();
    open_delta(next_grant);
    zero = granted;
    start = grant_cycle;
    send_word_at(0, 1, 9, 64'h01, zero + 4, start + 2);
    send_word_at(0, 0, 5, 64'h03, zero + 4, start + 3);
    send_word_at(1, 0, 5, 64'h07, zero + 4, start + 3);
    move_window_by_four(zero, start + 3, opened);

    expect_taken(name, 0, 0, start + 2);
    expect_taken(name, 0, 1, start + 3);
    expect_taken(name, 1, 0, start + 3);
    expect_trail_within(name, 0, 5, opened, done_cycle);
    expect_trail_within(name, 1, 9, opened, done_cycle);
    expect_last_bit(name, 0, 5, 0, 2, 1'b1);
    expect_seen(name, 0, 5, 8'h07);
    expect_seen(name, 1, 9, 8'h01);
  endtask

  // RUN: SAME NET ON BOTH PORTS
  task automatic run_same_net();
    int mark;
    bring_up();
    load_map(1, 20, 64, 1);
    load_map(1, 21, 32, 4);
    load_map(lanes - 2, 3, 48, 6);
    next_grant = 500;
    grant_limit = 500;
    sent_hold = 1'b1;
    wait_grant(500);

    // one net on both ports in the same cycles, and back to back on one port
    for (int n = 0; n < 6; n++) begin
      send_word(0, 1, 20, random64(), 500, 0);
      send_word(1, 1, 20, random64(), 500, 0);
    end
    for (int n = 0; n < 4; n++) begin
      send_word(0, lanes - 2, 3, random64(), 500, n % 2);
      send_word(1, lanes - 2, 3, random64(), 500, 0);
    end
    while (!engines_empty())
      @(posedge core_clk);
    wait_cycles(20);

    // A head of port 1 waits on a full bucket and port 0 then brings the same net.
    mark = accepted_count[1];
    for (int n = 0; n < 6; n++)
      send_word(1, 1, 21, random64(), 501, 0);
    send_word(1, 1, 20, random64(), 501, 0);
    wait_accepted(1, mark + 7);
    wait_cycles(4);
    send_word(0, 1, 20, random64(), 501, 0);
    wait_accepted(0, accepted_count[0] + 1);
    wait_cycles(10);
    sent_hold = 1'b0;
    grant_limit = 501;
    wait_done(501);

    // order cases found by the queue model
    return_every = 0;
    load_map(0, 5, 8, 0);
    load_map(1, 9, 8, 0);
    skid_order_both_new();
    skid_passed_by_other_head();
    final_checks();
    check_counts(0, 0, 0, 0);
  endtask

  // COUNTEREXAMPLE beyond_window_low_bits
  // N stamped G + 4 waits in port 0's head with the same bucket index as G. A lane 0 word stamped G,
  // taken in the same cycle on port 1, must be stored at once, and done(G) must follow.
  task automatic beyond_window_low_bits();
    string name;
    int zero;
    longint start;
    longint opened;
    name = "beyond_window_low_bits";
    seen_trail[0][5].delete();
    seen_trail[0][6].delete();
    open_delta(next_grant);
    zero = granted;
    start = grant_cycle;
    send_word_at(0, 0, 5, 64'h01, zero + 4, start + 2);
    send_word_at(1, 0, 6, 64'h01, zero, start + 2);
    wait_until(start + 2);
    sent_force = 1'b1;
    grant_limit = zero + 4;
    while (last_done < zero) begin
      @(posedge core_clk);
      if (cycle > start + 60)
        fail($sformatf("%s: no done for delta %0d, the word stamped with it is held behind the one beyond the window",
                       name, zero));
    end
    expect_taken(name, 0, 0, start + 2);
    expect_taken(name, 1, 0, start + 2);
    expect_trail_within(name, 0, 6, start, done_cycle);
    if (seen_trail[0][6].size() > 0 && longint'(seen_trail[0][6][0].cycle) != start + 9)
      fail($sformatf("%s: first bit event of the word stamped %0d in cycle %0d, expected %0d (stored in cycle 3)",
                     name, zero, seen_trail[0][6][0].cycle - start, 9));
    release_sent();
    wait_grant(zero + 4);
    opened = grant_cycle;
    wait_done(zero + 4);
    expect_trail_within(name, 0, 5, opened, done_cycle);
    expect_seen(name, 0, 5, 8'h01);
  endtask

  // COUNTEREXAMPLE late_while_done_pending
  // The sequencer holds seq_done_ready low from cycle 2 to 11, and port 0 takes N stamped G in cycle 6
  // while done(G) is pending, against the engines' seq_sent. N must be counted late and leave in delta
  // G + 1. With newer set, port 1 brings N stamped G + 1 in cycle 7, which must leave after it.
  task automatic late_while_done_pending(bit newer);
    string name;
    int zero;
    longint start;
    longint opened;
    logic [31:0] late_before;
    logic [31:0] late_after;
    logic [7:0] value;
    logic [7:0] newer_value;
    name = newer ? "late_while_done_pending, newer word on port 1" : "late_while_done_pending";
    value = seen_word[0][5][7:0] ^ 8'h10;
    newer_value = value ^ 8'h20;
    reg_access(1'b0, 16'h0048, '0, late_before);
    seen_trail[0][5].delete();
    open_delta(next_grant);
    zero = granted;
    start = grant_cycle;
    send_word_at(0, 0, 5, 64'(value), zero, start + 6);
    if (newer)
      send_word_at(1, 0, 5, 64'(newer_value), zero + 1, start + 7);
    wait_until(start + 1);
    sent_force = 1'b1;
    done_ready_percent = 0;
    wait_until(start + 6);
    if (!previous_done_valid)
      fail($sformatf("%s: seq_done_valid low in cycle 6", name));
    wait_until(start + 11);
    done_ready_percent = 100;
    grant_limit = zero + 1;
    wait_until(start + 12);
    if (last_done != zero || done_cycle != start + 12)
      fail($sformatf("%s: done(%0d) did not complete in cycle 12", name, zero));
    release_sent();
    wait_grant(zero + 1);
    opened = grant_cycle;
    wait_done(zero + 1);
    reg_access(1'b0, 16'h0048, '0, late_after);

    expect_taken(name, 0, 0, start + 6);
    if (newer)
      expect_taken(name, 1, 0, start + 7);
    if (late_after != late_before + 1)
      fail($sformatf("%s: LATE_WORD went from %0d to %0d, expected one late word", name, late_before, late_after));
    expect_trail_within(name, 0, 5, opened, done_cycle);
    if (newer) begin
      expect_last_bit(name, 0, 5, 0, 5, newer_value[5]);
      expect_seen(name, 0, 5, newer_value);
    end else begin
      expect_last_bit(name, 0, 5, 0, 4, value[4]);
      expect_seen(name, 0, 5, value);
    end
  endtask

  // RUN: DELTA WINDOW, LATE EVENTS AND DROPS
  task automatic run_window();
    int first;
    logic [63:0] entry;
    bring_up();
    reg_write_word(16'h0008, 32'h0000_0155);
    reg_write_word(16'h000C, 32'h0000_00AB);
    reg_write_word(16'h0004, 32'((1 << lanes) - 1) & ~32'h8);
    load_map(0, 1, 64, 0);
    load_map(0, 2, 12, 1);
    load_map(4, 7, 64, 4);
    load_map(4, 8, 40, 5);
    entry = map_value(gate_base(0, 3), 16, 2) | (64'd1 << 40);
    reg_write_word(map_address(0, 3), entry[31:0]);
    reg_write_word(map_address(0, 3) + 16'd4, entry[63:32]);
    reg_expect(map_address(0, 3) + 16'd4);
    return_every = 4;
    return_delay_min = 1;
    return_delay_max = 6;
    return_value_mode = 0;

    // The window crosses the wrap of the 16-bit delta.
    first = 32'hFFFD;
    next_grant = first;
    grant_limit = first;
    send_word(0, 0, 1, random64(), first - 2, 0);
    send_word(0, 0, 1, random64(), first - 1, 0);
    send_word(0, 0, 1, random64(), first, 0);
    send_word(0, 4, 7, random64(), first, 0);
    send_word(1, 4, 8, random64(), first, 0);
    send_raw_word(1, {net_base_known, 7'd0, 4'd9}, random64(), first);
    send_raw_word(1, {13'd0, 7'd5, 4'd0}, random64(), first);
    send_word(1, 3, 10, random64(), first, 0);
    send_word(1, 0, 3, random64(), first, 0);
    send_word(1, 4, 9, random64(), first, 0);
    send_word(1, 0, 2, random64(), first + 4, 0);
    send_word(1, 4, 8, random64(), first + 4, 0);
    wait_done(first);

    // a word for a delta already reported done joins the oldest open bucket
    send_word(0, 0, 1, random64(), first, 0);
    send_word(0, 0, 2, random64(), first + 1, 0);
    send_word(0, 4, 7, random64(), first + 2, 0);
    send_word(0, 4, 7, random64(), first + 3, 0);
    send_word(0, 0, 1, random64(), first + 4, 0);
    grant_limit = first + 4;
    wait_grant(first + 4);
    send_bad_return(2, {1'b1, 5'd0, 2'(first + 4), 4'd12, 7'd1, 6'd0});
    send_bad_return(3, {1'b1, 5'b00100, 2'(first + 4), 4'd0, 7'd1, 6'd0});
    wait_done(first + 4);

    // window cases found by the queue model
    return_every = 0;
    load_map(0, 5, 8, 0);
    load_map(0, 6, 8, 0);
    beyond_window_low_bits();
    late_while_done_pending(1'b0);
    late_while_done_pending(1'b1);
    final_checks();
    check_counts(3, 5, 2, 2);
  endtask

  // RUN: OVERFLOW SPILL AND REFILL
  task automatic run_overflow();
    int mark [2];
    int lane_a;
    int lane_b;
    bring_up();
    lane_a = 2;
    lane_b = lanes - 1;
    load_map(lane_a, 30, 64, 3);
    load_map(lane_a, 31, 64, 3);
    load_map(lane_b, 50, 64, 0);
    load_map(lane_b, 51, 64, 0);
    next_grant = 900;

    for (int phase = 0; phase < 2; phase++) begin
      int open;
      int later;
      int blocked_port;
      int other_port;
      int full_lane;
      int other_lane;
      open = 900 + 2 * phase;
      later = open + 1;
      blocked_port = phase;
      other_port = 1 - phase;
      full_lane = (phase == 0) ? lane_a : lane_b;
      other_lane = (phase == 0) ? lane_b : lane_a;
      sent_hold = 1'b1;
      grant_limit = open;
      wait_grant(open);

      // both ports spill in the same cycles, one spill a cycle
      mark[0] = accepted_count[0];
      mark[1] = accepted_count[1];
      for (int n = 0; n < 6; n++) begin
        send_word(blocked_port, full_lane, (phase == 0) ? 30 : 50, random64(), later, 0);
        send_word(other_port, other_lane, (phase == 0) ? 50 : 30, random64(), later, 0);
      end
      wait_accepted(0, mark[0] + 6);
      wait_accepted(1, mark[1] + 6);
      wait_cycles(6);

      // The blocked port takes one more word into its skid entry, and the other port then brings
      // the same net. The skid entry was accepted first and must be stored first.
      mark[blocked_port] = accepted_count[blocked_port];
      send_word(blocked_port, full_lane, (phase == 0) ? 30 : 50, random64(), later, 0);
      send_word(blocked_port, full_lane, (phase == 0) ? 31 : 51, random64(), later, 0);
      wait_accepted(blocked_port, mark[blocked_port] + 2);
      wait_cycles(3);
      send_word(other_port, full_lane, (phase == 0) ? 31 : 51, random64(), later, 0);
      wait_accepted(other_port, accepted_count[other_port] + 1);
      wait_cycles(8);

      sent_hold = 1'b0;
      grant_limit = later;
      wait_done(later);
    end

    // Both ports fill the regions of every lane in three buckets, then again with the lanes swapped
    // between the ports and the window moved on by one bucket. A lane's words take six slots of its
    // own, in another order in each bucket, so a spill that misses its side array row, or lands on
    // another, brings back a wrong slot.
    for (int l = 0; l < lanes; l++)
      for (int n = 0; n < 6; n++)
        load_map(l, 64 + 8 * l + n, 64, (l + n) % PORTS);
    for (int round = 0; round < 2; round++) begin
      int open;
      open = (round == 0) ? 904 : 909;
      sent_hold = 1'b0;
      grant_limit = open - 1;
      wait_done(open - 1);
      sent_hold = 1'b1;
      grant_limit = open;
      wait_grant(open);
      for (int delta = open + 1; delta <= open + 3; delta++)
        for (int n = 0; n < 6; n++)
          for (int l = 0; l < lanes; l++)
            send_word((l + round) % 2, l, 64 + 8 * l + (n + delta) % 6, random64(), delta, 0);
      while (!engines_empty())
        @(posedge core_clk);
      wait_cycles(6);
      sent_hold = 1'b0;
      grant_limit = open + 3;
      wait_done(open + 3);
    end
    final_checks();
    check_counts(0, 0, 0, 0);
  endtask

  // RUN: REGISTER MAP LOAD AND READBACK
  task automatic run_registers();
    logic [63:0] entry;
    int lane;
    bring_up();
    reg_expect(16'h0004);
    reg_expect(16'h0008);
    reg_expect(16'h000C);
    reg_expect(16'h0010);
    reg_expect(16'h002C);
    reg_expect(16'h0044);
    reg_expect(16'h0054);
    reg_expect(16'h0FFC);

    // a high half with nothing staged since the core reset is ignored
    reg_write_word(map_address(1, 5) + 16'd4, 32'h0000_0002);
    reg_expect(map_address(1, 5) + 16'd4);

    // fields and read-only registers
    reg_write_word(16'h0004, 32'hFFFF_FFFF);
    reg_expect(16'h0004);
    reg_write_word(16'h0008, 32'hFFFF_E001);
    reg_expect(16'h0008);
    reg_write_word(16'h0008, 32'h0000_1ABC);
    reg_write_word(16'h000C, 32'h0000_1FFF);
    reg_expect(16'h000C);
    reg_write_word(16'h0014, 32'd3);
    reg_write_word(16'h0018, 32'd63);
    reg_write_word(16'h001C, 32'h7F);
    reg_write_word(16'h0020, 32'h10F);
    reg_write_word(16'h0024, 32'd17);
    for (int p = 1; p <= 5; p++)
      reg_expect(16'(16'h0010 + 4 * p));
    reg_expect(16'h0016);
    reg_write_word(16'h0000, 32'h0);
    reg_expect(16'h0000);

    // map entries at the corners, a lane beyond LANES and the shared staging word
    load_map(0, 0, 64, 7);
    load_map(lanes - 1, 127, 1, 0);
    reg_expect(map_address(0, 0));
    reg_expect(map_address(0, 0) + 16'd4);
    reg_expect(16'h1001);
    reg_expect(16'h1006);
    reg_expect(map_address(lanes - 1, 127));
    reg_expect(map_address(lanes - 1, 127) + 16'd4);
    reg_write_word(map_address(9, 1), 32'hFFFF_FFFF);
    reg_write_word(map_address(9, 1) + 16'd4, 32'h0000_0003);
    reg_expect(map_address(9, 1));
    reg_expect(map_address(9, 1) + 16'd4);
    entry = map_value(gate_base(3, 2), 8, 6);
    reg_write_word(map_address(0, 1), entry[31:0]);
    reg_write_word(map_address(3, 2) + 16'd4, entry[63:32]);
    reg_expect(map_address(3, 2));
    reg_expect(map_address(0, 1) + 16'd4);
    entry = map_value(gate_base(3, 4), 8, 6) & ~(64'd1 << 33);
    reg_write_word(map_address(3, 4) + 16'd4, entry[63:32]);
    reg_expect(map_address(3, 4));
    reg_expect(map_address(3, 4) + 16'd4);

    // a core reset between the two halves of a map write
    entry = map_value(gate_base(1, 5), 32, 1);
    reg_write_word(map_address(1, 5), entry[31:0]);
    apply_core_reset(6);
    wait_core_active();
    reg_write_word(map_address(1, 5) + 16'd4, entry[63:32]);
    reg_expect(map_address(1, 5));
    reg_expect(map_address(1, 5) + 16'd4);
    reg_expect(16'h0008);

    // map writes and reads on a lane that is busy with words
    load_map(2, 10, 64, 2);
    next_grant = 50;
    grant_limit = 50;
    for (int n = 0; n < 40; n++)
      send_word(0, 2, 10, random64(), 50, 0);
    load_map(2, 11, 48, 5);
    reg_expect(map_address(2, 10));
    reg_expect(map_address(2, 10) + 16'd4);
    reg_expect(map_address(2, 11) + 16'd4);
    for (int n = 0; n < 10; n++)
      send_word(1, 2, 11, random64(), 51, 0);
    send_word(1, 1, 5, random64(), 51, 0);
    grant_limit = 51;
    wait_done(51);
    final_checks();
    check_counts(0, 0, 1, 0);
  endtask

  // RUN: ALL LANES ONTO ONE PORT
  task automatic run_one_port();
    logic [63:0] plan [MAX_LANES];
    int lane;
    bring_up();
    reg_write_word(16'h0020, 32'd24);
    for (int l = 0; l < lanes; l++) begin
      load_map(l, 12 + l, 16 + 6 * l, 4);
      plan[l] = '0;
    end
    credit_delay_min = 2;
    credit_delay_max = 6;
    return_every = 6;
    return_delay_min = 1;
    return_delay_max = 10;
    return_value_mode = 1;
    next_grant = 1200;
    grant_limit = 1202;
    for (int d = 0; d < 3; d++)
      for (int k = 0; k < 40; k++) begin
        lane = k % lanes;
        plan[lane] = flip_bits(plan[lane], random_range(4, 12), 16 + 6 * lane);
        send_word(k % 2, lane, 12 + lane, plan[lane], 1200 + d, chance(80) ? 0 : 1);
      end
    wait_done(1202);

    // Every port in turn takes all lanes, each lane on two fresh slots whose gate net bases have
    // complementary upper parts, so every bit of the upper part goes out at both values from every
    // lane on every port.
    for (int p = 0; p < PORTS; p++) begin
      for (int l = 0; l < lanes; l++) begin
        load_map(l, 16 * p + l, 16 + 6 * l, p);
        load_map_base(l, 16 * p + 8 + l, gate_base(l, 16 * p + l) ^ 24'hFFFFC0, 64 - 6 * l, p);
      end
      grant_limit = 1203 + p;
      for (int k = 0; k < 4 * lanes; k++) begin
        lane = k % lanes;
        send_word(k % 2, lane, 16 * p + 8 * ((k / lanes) % 2) + lane, random64(), 1203 + p, 0);
      end
      wait_done(1203 + p);
    end
    final_checks();
    check_counts(0, 0, 0, 0);
  endtask

  // RUN: RETURNS ON ONE WORD
  task automatic run_returns();
    longint start;
    bring_up();
    next_grant = 77;
    grant_limit = 77;
    sent_hold = 1'b1;
    wait_grant(77);
    wait_cycles(4);

    // back to back, A B A, A idle A, no change on a fresh slot, a change of delta
    start = cycle + 4;
    send_return(0, 0, 10, 0, 1'b1, start, 0);
    send_return(0, 0, 10, 1, 1'b1, start + 1, 0);
    send_return(0, 0, 10, 2, 1'b1, start + 2, 0);
    send_return(0, 0, 10, 3, 1'b0, start + 3, 0);
    send_return(1, 1, 11, 0, 1'b1, start, 0);
    send_return(1, 1, 12, 0, 1'b1, start + 1, 0);
    send_return(1, 1, 11, 1, 1'b1, start + 2, 0);
    send_return(2, 2, 13, 2, 1'b1, start, 0);
    send_return(2, 2, 13, 5, 1'b1, start + 2, 0);
    send_return(3, 3, 14, 7, 1'b0, start, 0);
    send_return(4, 4, 15, 1, 1'b1, start, 0);
    send_return(4, 4, 15, 2, 1'b1, start + 1, 1);
    send_return(0, 0, 16, 3, 1'b1, start + 6, 0);
    send_return(0, 0, 16, 3, 1'b0, start + 7, 0);
    wait_cycles(60);
    expect_emitted_count(0, 10, 1);
    expect_emitted(0, 10, 0, 64'h7, 78);
    expect_emitted_count(1, 11, 2);
    expect_emitted_count(1, 12, 1);
    expect_emitted(1, 11, 0, 64'h1, 78);
    expect_emitted(1, 12, 0, 64'h1, 78);
    expect_emitted(1, 11, 1, 64'h3, 78);
    expect_emitted_count(2, 13, 2);
    expect_emitted(2, 13, 0, 64'h4, 78);
    expect_emitted(2, 13, 1, 64'h24, 78);
    expect_emitted_count(3, 14, 1);
    expect_emitted(3, 14, 0, 64'h0, 78);
    expect_emitted_count(4, 15, 2);
    expect_emitted(4, 15, 0, 64'h2, 78);
    expect_emitted(4, 15, 1, 64'h6, 77);
    expect_emitted_count(0, 16, 1);
    expect_emitted(0, 16, 0, 64'h0, 78);

    // runs that change nothing on slots already used emit nothing
    start = cycle + 4;
    send_return(3, 3, 14, 7, 1'b0, start, 0);
    send_return(3, 3, 14, 7, 1'b1, start + 3, 0);
    send_return(0, 0, 16, 3, 1'b1, start + 6, 0);
    send_return(0, 0, 16, 3, 1'b0, start + 7, 0);
    wait_cycles(60);
    expect_emitted_count(3, 14, 2);
    expect_emitted(3, 14, 1, 64'h80, 78);
    expect_emitted_count(0, 16, 1);

    // shadow reads of two slots back to back
    // Slot 26 is written last, so neither word of the pair is forwarded and the merge of slot 24 takes the
    // shadow read alone. Read data that changes before the edge ending that merge gives it slot 25's word.
    start = cycle + 4;
    for (int l = 0; l < lanes; l++) begin
      send_return(l, l, 24, 0, 1'b1, start, 0);
      send_return(l, l, 25, 1, 1'b1, start + 3, 0);
      send_return(l, l, 26, 2, 1'b1, start + 6, 0);
      send_return(l, l, 24, 4, 1'b1, start + 12, 0);
      send_return(l, l, 25, 5, 1'b1, start + 13, 0);
    end
    wait_cycles(60);
    for (int l = 0; l < lanes; l++) begin
      expect_emitted_count(l, 24, 2);
      expect_emitted_count(l, 25, 2);
      expect_emitted(l, 24, 1, 64'h11, 78);
      expect_emitted(l, 25, 1, 64'h22, 78);
    end

    // two ports onto one lane in the same cycles
    start = cycle + 4;
    for (int i = 0; i < 4; i++) begin
      send_return(6, lanes - 2, 20, i, 1'b1, start + i, 0);
      send_return(7, lanes - 2, 21, i, 1'b1, start + i, 0);
    end
    wait_cycles(40);

    // a stalled consumer fills the egress, the reassemblers and the inbound buffers
    idle_check_on = 1'b0;
    consumer_percent = 0;
    // Each draw is a statement of its own, since simulators take the arguments of a call in
    // different orders and the stimulus would then differ between them.
    for (int p = 0; p < PORTS; p++)
      for (int n = 0; n < 12; n++) begin
        int lane;
        int index;
        lane = random_range(0, lanes - 1);
        index = random_range(0, 63);
        send_return(p, lane, 40 + p, index, chance(50), cycle, 0);
      end
    wait_cycles(200);

    // The gate array overruns every full buffer twice. The dropped events carry good tags on a slot
    // of their own, so one that was written in would show as a word event or push out a buffered one.
    for (int p = 0; p < PORTS; p++) begin
      overrun_left[p] = 2;
      overrun_event[p] = {1'b1, 5'd0, 2'(granted), 4'(p % lanes), 7'(60 + p), 6'd63};
    end
    start = cycle;
    while (overrun_left.sum() > 0) begin
      @(posedge core_clk);
      if (cycle - start > 400)
        fail("bench: the inbound buffers never filled for the overrun");
    end
    reg_expect(16'h0050);
    consumer_percent = 50;
    wait_cycles(100);
    consumer_percent = 100;
    idle_check_on = 1'b1;
    sent_hold = 1'b0;
    wait_done(77);
    final_checks();
    check_counts(0, 0, 0, 2 * PORTS);
  endtask

  // RUN: CORE RESET ALONE IN MID-TRAFFIC
  task automatic run_core_reset();
    logic [63:0] pattern;
    logic [63:0] word;
    logic [31:0] value;
    int id;
    bring_up();
    load_map(0, 5, 40, 0);
    load_map(lanes - 1, 9, 64, 7);
    load_map(3, 33, 64, 3);
    credit_delay_min = 0;
    credit_delay_max = 8;
    return_every = 4;
    return_delay_min = 1;
    return_delay_max = 20;
    return_value_mode = 2;
    consumer_percent = 80;
    next_grant = 2000;
    grant_limit = 2003;
    pattern = 64'hF0F0_F0F0_0F0F_0F0F;
    send_word(0, 3, 33, pattern, 2000, 0);
    for (int d = 0; d < 4; d++)
      for (int n = 0; n < 12; n++) begin
        word = random64();
        send_word(0, 0, 5, word, 2000 + d, random_range(0, 2));
        word = random64();
        send_word(1, lanes - 1, 9, word, 2000 + d, random_range(0, 2));
      end
    wait_grant(2002);
    wait_cycles(5);
    if (engines_empty())
      fail("bench: the traffic ended before the core reset");

    // A register write is in flight when the reset comes. One that the core side had acknowledged
    // is wiped by the reset and one it had not runs again after the sweep. Which one it was does not
    // show at the pins, so both values are taken.
    id = reg_next_id;
    reg_next_id++;
    reg_ops.push_back({1'b1, 16'h0028, 32'd33, 32'(id)});
    while (host_state != 1)
      @(posedge core_clk);
    wait_cycles(random_range(0, 12));

    // The accesses of the first cycle after the reset are set up while it is applied.
    core_reset_hold = 6;
    grant_limit = 2002;
    wait_cycles(3);
    id = reg_next_id;
    reg_next_id++;
    reg_ops.push_back({1'b0, 16'h000C, 32'd0, 32'(id)});
    send_word(0, 3, 33, pattern, 2002, 0);
    send_word(1, 0, 5, random64(), 2002, 0);
    grant_force = 1'b1;
    gate_in_probe[2] = 1'b1;
    gate_in_probe_event[2] = {1'b1, 5'd0, 2'd2, 4'd2, 7'd3, 6'd0};
    while (core_rst_n !== 1'b1)
      @(posedge core_clk);
    wait_core_active();
    while (!reg_results.exists(id))
      @(posedge core_clk);
    if (reg_results[id] !== 32'd0)
      fail($sformatf("RETURN_BASE read across the core reset gives %h", reg_results[id]));
    wait_done(2002);
    reg_expect(16'h004C);
    reg_access(1'b0, 16'h0028, '0, value);
    if (value != 32'd16 && value != 32'd33)
      fail($sformatf("CREDIT_LIMIT6 reads %0d after a core reset caught its write of 33", value));
    credit_limit_known[6] = int'(value);

    // A word whose bits were set before the reset goes out in full the first time.
    load_map(0, 5, 40, 0);
    load_map(3, 33, 64, 3);
    send_word(0, 3, 33, pattern, 2003, 0);
    send_return(6 % PORTS, lanes - 2, 44, 0, 1'b0, cycle, 0);
    for (int n = 0; n < 10; n++) begin
      word = random64();
      send_word(1, 0, 5, word, 2003, random_range(0, 3));
    end
    grant_limit = 2003;
    wait_done(2003);
    final_checks();
    check_counts(0, 0, 2, 0);
  endtask

  // RUN: REGISTER RESET ALONE IN MID-TRAFFIC
  task automatic run_reg_reset();
    int id;
    logic [63:0] word;
    logic [31:0] value;
    bring_up();
    load_map(1, 70, 64, 2);
    load_map(lanes - 2, 71, 32, 5);
    credit_delay_min = 0;
    credit_delay_max = 5;
    return_every = 3;
    return_delay_min = 1;
    return_delay_max = 10;
    return_value_mode = 2;
    consumer_percent = 90;
    next_grant = 3000;
    grant_limit = 3007;
    for (int d = 0; d < 8; d++)
      for (int n = 0; n < 12; n++) begin
        word = random64();
        send_word(0, 1, 70, word, 3000 + d, random_range(0, 6));
        word = random64();
        send_word(1, lanes - 2, 71, word, 3000 + d, random_range(0, 6));
      end
    wait_cycles(100);

    // request in flight, caught early and late, then an access in the first cycle after
    for (int n = 0; n < 3; n++) begin
      id = reg_next_id;
      reg_next_id++;
      reg_ops.push_back({1'b1, 16'h0028, 32'(40 + n), 32'(id)});
      while (host_state != 1)
        @(posedge core_clk);
      wait_reg_cycles(n * 2);
      reg_reset_hold = 3;
      while (reg_rst_n !== 1'b0)
        @(posedge core_clk);
      reg_access(1'b0, 16'h0028, '0, value);
      if (value != credit_limit_known[6] && value != 32'(40 + n))
        fail($sformatf("CREDIT_LIMIT6 reads %0d after a register reset caught its write of %0d", value, 40 + n));
      credit_limit_known[6] = int'(value);
      wait_cycles(50);
    end
    reg_reset_hold = 4;
    wait_reg_cycles(2);
    reg_expect(16'h0008);
    load_map(lanes - 1, 99, 8, 6);
    reg_expect(map_address(lanes - 1, 99) + 16'd4);
    wait_done(3007);
    final_checks();
    check_counts(0, 0, 0, 0);
  endtask

  // RUN: SEQUENCER HANDSHAKE
  task automatic run_sequencer();
    longint start;
    bring_up();
    load_map(0, 1, 16, 0);
    load_map(lanes - 3, 2, 16, 5);
    next_grant = 4000;
    grant_limit = 4000;
    sent_hold = 1'b1;
    wait_grant(4000);

    // no done while seq_sent is low, even with nothing queued
    wait_cycles(40);
    if (done_seen)
      fail("seq_done_valid while seq_sent was low");
    sent_hold = 1'b0;
    start = cycle;
    wait_done(4000);
    if (cycle - start > 12)
      fail($sformatf("done came %0d cycles after seq_sent", cycle - start));

    // A sequencer that leaves seq_sent high through the grant: seq_sent is sampled a cycle late, so
    // the cycle after the grant does not count for done.
    sent_through_grant = 1'b1;
    grant_limit = 4001;
    wait_done(4001);
    sent_through_grant = 1'b0;

    // events for later deltas do not hold seq_idle low
    send_word(0, 0, 1, random64(), 4002, 0);
    send_word(0, 0, 1, random64(), 4002, 0);
    send_word(0, lanes - 3, 2, random64(), 4003, 0);
    send_word(0, lanes - 3, 2, random64(), 4003, 0);
    send_word(1, lanes - 3, 2, random64(), 4002, 0);
    send_word(1, 0, 1, random64(), 4004, 0);
    grant_limit = 4002;
    wait_done(4002);
    start = cycle;
    while (!idle_seen) begin
      @(posedge core_clk);
      if (cycle - start > 100)
        fail("seq_idle stays low while only events of later deltas are held");
    end

    // the done handshake held off by the sequencer
    done_ready_percent = 0;
    grant_limit = 4004;
    while (!done_seen)
      @(posedge core_clk);
    wait_cycles(30);
    done_ready_percent = 100;
    wait_done(4004);

    // a core reset with a grant open: the grant is sent again and the words are sent again
    sent_hold = 1'b1;
    grant_limit = 4005;
    wait_grant(4005);
    send_word(0, 0, 1, random64(), 4005, 0);
    send_word(1, lanes - 3, 2, random64(), 4005, 0);
    wait_cycles(12);
    apply_core_reset(5);
    wait_core_active();
    load_map(0, 1, 16, 0);
    load_map(lanes - 3, 2, 16, 5);
    wait_grant(4005);
    send_word(0, 0, 1, random64(), 4005, 0);
    send_word(1, lanes - 3, 2, random64(), 4005, 0);
    sent_hold = 1'b0;
    wait_done(4005);
    final_checks();
    check_counts(0, 0, 0, 0);
  endtask

  // RUN: WORDS QUEUED BEFORE THEIR GRANT, AND DELTA CHANGES
  logic [63:0] stream_value [MAX_LANES];   // last value offered on each lane's slot
  longint      group_cycle [PORTS][$];     // cycles in which the port showed a group
  int          group_size [PORTS][$];

  // Lane l sends on slot 3 + 8l, which its map entry puts on port l.
  function automatic void send_stream_word(int port, int lane, int changed, int delta, longint at);
    stream_value[lane] = flip_bits(stream_value[lane], changed, 64);
    send_word_at(port, lane, 3 + 8 * lane, stream_value[lane], delta, at);
  endfunction

  // words first to last - 1 of a delta in the workload's pattern
  function automatic void send_pattern(int delta, int first, int last);
    for (int k = first; k < last; k++)
      send_stream_word(k % 2, k % lanes, 4 * ((2 * lanes * (k + 1)) / 4 - (2 * lanes * k) / 4), delta, 0);
  endfunction

  // Returns a quarter period after the next falling edge, once core_step has taken the cycle, and logs
  // the groups shown in it.
  task automatic watch_cycle();
    @(negedge core_clk);
    #(core_period_ns / 4.0);
    for (int p = 0; p < PORTS; p++)
      if (dut_gate_out_valid[p] !== 4'b0000) begin
        group_cycle[p].push_back(cycle);
        group_size[p].push_back(count_ones(dut_gate_out_valid[p]));
      end
  endtask

  // The queued stream is stamped G + 1 and offered while G is granted and seq_sent is held low. Word k
  // goes to lane k mod LANES on port k mod 2 and flips four bits, so the emitters are never the limit,
  // and the stream fills every lane's FIFO and overflow region of bucket (G + 1)[1:0] before the grant
  // of G + 1.
  //
  // The delta stream is six deltas of the workload's pattern, 40 words a lane each. While a delta is
  // granted, the first two words of every lane for the next delta are offered behind it. They fill
  // that bucket's FIFOs and leave its regions empty, and the rest of the next delta is offered once
  // it is granted. The next grant is allowed while done is still pending, so the bench never holds
  // it back.
  task automatic run_queued_stream();
    int queued;
    int first_delta;
    int deltas;
    int per_delta;
    int mark;
    int accepts;
    int idle;
    int idle_max;
    int idle_min;
    int events;
    longint offered;
    longint both_low;
    longint opened;
    longint start;
    longint last;
    longint next;
    longint stream_first;
    longint stream_last;
    longint grant_at [$];
    bring_up();
    for (int l = 0; l < lanes; l++)
      load_map(l, 3 + 8 * l, 64, l);

    // No bit returns, because the sequencer would wait for the returns before each grant.
    return_every = 0;

    // first write of every slot
    next_grant = 60;
    grant_limit = 60;
    for (int l = 0; l < lanes; l++) begin
      stream_value[l] = random64();
      send_word(l % 2, l, 3 + 8 * l, stream_value[l], 60, 0);
    end
    wait_done(60);

    // queued stream until both ports stop
    queued = 62;
    sent_hold = 1'b1;
    grant_limit = queued - 1;
    wait_grant(queued - 1);
    offered = cycle + 2;
    for (int k = 0; k < 2300; k++)
      send_stream_word(k % 2, k % lanes, 4, queued, offered);
    both_low = -1;
    while (both_low < 0) begin
      watch_cycle();
      if (cycle == offered && !(word_in_valid[0] && word_in_valid[1]))
        fail("bench: the queued stream was not offered on both ports in its first cycle");
      if (cycle >= offered && dut_word_in_ready[0] === 1'b0 && dut_word_in_ready[1] === 1'b0)
        both_low = cycle;
      else if (cycle >= offered + 200)
        fail("queued stream: word_in0_ready and word_in1_ready were not low together within 200 cycles");
    end
    $display("FIGURE queued_fill_cycles %0d", both_low - offered);

    // done(G), the grant of G + 1 and the accepts after it
    sent_hold = 1'b0;
    grant_limit = queued;
    wait_grant(queued);
    opened = grant_cycle;
    wait_until(opened + 1050);
    if (offers[0].size() == 0 || offers[1].size() == 0) begin
      fail("bench: the queued stream ended inside its window");
      return;
    end
    accepts = 0;
    for (int p = 0; p < 2; p++)
      foreach (taken_log[p][n])
        if (taken_log[p][n] >= opened + 50 && taken_log[p][n] < opened + 1050)
          accepts++;
    $display("FIGURE queued_word_accepts_per_cycle %0.3f", real'(accepts) / 1000.0);
    wait_done(queued);

    // delta stream
    first_delta = queued + 1;
    deltas = 6;
    per_delta = 40 * lanes;
    for (int p = 0; p < PORTS; p++) begin
      group_cycle[p].delete();
      group_size[p].delete();
    end
    mark = accepted_count[0] + accepted_count[1] + 2 * lanes;
    send_pattern(first_delta, 0, 2 * lanes);
    for (int d = 0; d < deltas; d++) begin
      start = cycle;
      while (accepted_count[0] + accepted_count[1] < mark) begin
        watch_cycle();
        if (cycle - start > 2000)
          fail($sformatf("the words offered before the grant of delta %0d were not accepted", first_delta + d));
      end
      watch_cycle();
      watch_cycle();
      if (d > 0 && last_done >= first_delta + d - 1)
        fail($sformatf("bench: done(%0d) came before the first words of delta %0d were stored", first_delta + d - 1,
                       first_delta + d));
      grant_limit = first_delta + d;
      start = cycle;
      while (!(grant_open && granted == first_delta + d)) begin
        watch_cycle();
        if (cycle - start > 2000)
          fail($sformatf("delta %0d was never granted", first_delta + d));
      end
      grant_at.push_back(grant_cycle);
      send_pattern(first_delta + d, 2 * lanes, per_delta);
      mark += per_delta - 2 * lanes;
      if (d < deltas - 1) begin
        send_pattern(first_delta + d + 1, 0, 2 * lanes);
        mark += 2 * lanes;
      end
    end
    start = cycle;
    while (last_done < first_delta + deltas - 1) begin
      watch_cycle();
      if (cycle - start > 2000)
        fail($sformatf("no done for delta %0d", first_delta + deltas - 1));
    end

    // Port p's last group before a grant belongs to the delta before, and its first group after it to
    // the new delta.
    idle_max = -1;
    idle_min = 1 << 30;
    for (int c = 1; c < deltas; c++)
      for (int p = 0; p < lanes; p++) begin
        last = -1;
        next = -1;
        foreach (group_cycle[p][n])
          if (group_cycle[p][n] <= grant_at[c])
            last = group_cycle[p][n];
          else if (next < 0)
            next = group_cycle[p][n];
        if (last <= grant_at[c - 1] || next < 0 || (c < deltas - 1 && next > grant_at[c + 1])) begin
          fail($sformatf("bench: gate_out%0d shows no group of delta %0d or of delta %0d", p, first_delta + c - 1,
                         first_delta + c));
          return;
        end
        idle = int'(next - last - 1);
        if (idle > idle_max)
          idle_max = idle;
        if (idle < idle_min)
          idle_min = idle;
      end
    stream_first = -1;
    stream_last = -1;
    for (int p = 0; p < lanes; p++)
      foreach (group_cycle[p][n]) begin
        if (group_cycle[p][n] > grant_at[0] && (stream_first < 0 || group_cycle[p][n] < stream_first))
          stream_first = group_cycle[p][n];
        if (group_cycle[p][n] > stream_last)
          stream_last = group_cycle[p][n];
      end
    events = 0;
    for (int p = 0; p < PORTS; p++)
      foreach (group_cycle[p][n])
        if (group_cycle[p][n] >= stream_first && group_cycle[p][n] <= stream_last)
          events += group_size[p][n];
    if (stream_first < 0 || events == 0) begin
      fail("bench: the delta stream showed no bit event");
      return;
    end
    $display("FIGURE delta_change_idle_gate_cycles %0d", idle_max);
    $display("FIGURE delta_change_idle_gate_cycles_min %0d", idle_min);
    $display("FIGURE delta_stream_bit_events_per_lane_cycle %0.3f",
             real'(events) / real'(lanes * (stream_last - stream_first + 1)));
    final_checks();
    check_counts(0, 0, 0, 0);
  endtask

  // START
  initial begin
    int seed;
    $timeformat(-9, 3, " ns", 12);
    failed = 1'b0;
    cycle = 0;
    reg_cycle = 0;
    cycle_limit = 40000;
    lanes = MAX_LANES;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ 32'(seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;
    test_name = "workload";
    trace_from = 0;
    trace_to = 0;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($value$plusargs("test=%s", test_name));

    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_reset_hold = 10;
    core_reset_from = 0;
    core_reset_until = 0;
    core_reset_released = 1'b0;
    reg_reset_hold = 4;
    reg_reset_from = 0;
    compare_core_on = 1'b0;
    compare_reg_on = 1'b0;
    armed_rdata = 1'b0;
    traffic_checks = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int p = 0; p < 2; p++) begin
      word_in_valid[p] = 1'b0;
      word_in_net[p] = '0;
      word_in_value[p] = '0;
      word_in_delta[p] = '0;
      word_out_ready[p] = 1'b0;
      accepted_count[p] = 0;
      previous_out_ready[p] = 1'b0;
      previous_out_word[p] = '0;
    end
    for (int p = 0; p < PORTS; p++) begin
      gate_out_credit[p] = '0;
      gate_in_valid[p] = 1'b0;
      gate_in_event[p] = '0;
      gate_in_probe[p] = 1'b0;
      gate_in_probe_event[p] = '0;
      overrun_left[p] = 0;
      overrun_event[p] = '0;
      last_in_credit_cycle[p] = 0;
    end
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    reg_next_id = 0;
    host_state = 0;
    host_wait = 0;
    host_op = '0;
    seq_grant_valid = 1'b0;
    seq_grant_delta = '0;
    seq_done_ready = 1'b0;
    seq_sent = 1'b0;
    word_number = 0;
    events_seen = 0;
    next_grant = 0;
    grant_limit = -1;
    granted = 0;
    base = 0;
    last_done = -1;
    grant_open = 1'b0;
    grant_force = 1'b0;
    grant_cycle = 0;
    first_grant_cycle = 0;
    initial_credits_checked = 1'b0;
    done_count = 0;
    done_ready_percent = 100;
    sent_hold = 1'b0;
    sent_force = 1'b0;
    done_cycle = 0;
    sent_through_grant = 1'b0;
    last_group_cycle = 0;
    last_return_cycle = 0;
    last_word_out_cycle = 0;
    last_due_accept_cycle = 0;
    sent_history[0] = 1'b0;
    sent_history[1] = 1'b0;
    previous_done_ready = 1'b0;
    previous_done_delta = '0;
    idle_check_on = 1'b1;
    idle_wait = 0;
    idle_seen = 1'b0;
    credit_delay_min = 0;
    credit_delay_max = 0;
    return_every = 0;
    return_delay_min = 1;
    return_delay_max = 1;
    return_value_mode = 0;
    return_counter = 0;
    consumer_percent = 100;
    measure_on = 1'b0;
    measure_window = 0;
    measured_cycles = 0;
    measured_events = 0;
    measured_accepts = 0;
    measure_start_ns = 0.0;
    measure_end_ns = 0.0;
    latency_on = 1'b0;
    latency_max = 0;
    latency_samples = 0;
    enter_core_reset();
    clear_core_state();

    core_period_ns = 0.9;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    reg_clk = 1'b0;
    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      // The register clock starts at an odd offset, so its edges never meet the core edges.
      begin
        #2.3456;
        forever #4.0 reg_clk = ~reg_clk;
      end
    join_none

    $display("run %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period_ns);
    case (test_name)
      "workload":      run_workload();
      "latency":       run_latency();
      "starvation":    run_starvation();
      "same_net":      run_same_net();
      "window":        run_window();
      "overflow":      run_overflow();
      "registers":     run_registers();
      "one_port":      run_one_port();
      "returns":       run_returns();
      "core_reset":    run_core_reset();
      "reg_reset":     run_reg_reset();
      "sequencer":     run_sequencer();
      "queued_stream": run_queued_stream();
      default:         fail($sformatf("unknown run %s", test_name));
    endcase
    if (!failed) begin
      $display("%0d core cycles, %0d words accepted, %0d bit events checked, %0d word events checked",
               cycle, accepted_count[0] + accepted_count[1], events_seen, emitted_log.size());
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
