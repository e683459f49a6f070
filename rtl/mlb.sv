// Canvasback-MLB word/bit event bridge between the RTL operator engines and the gate array.
module mlb #(
  parameter int LANES = mlb_pkg::LANES
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         word_in0_valid,
  output logic         word_in0_ready,
  input  logic [23:0]  word_in0_net,
  input  logic [63:0]  word_in0_value,
  input  logic [15:0]  word_in0_delta,
  input  logic         word_in1_valid,
  output logic         word_in1_ready,
  input  logic [23:0]  word_in1_net,
  input  logic [63:0]  word_in1_value,
  input  logic [15:0]  word_in1_delta,

  output logic         word_out0_valid,
  input  logic         word_out0_ready,
  output logic [23:0]  word_out0_net,
  output logic [63:0]  word_out0_value,
  output logic [15:0]  word_out0_delta,
  output logic         word_out1_valid,
  input  logic         word_out1_ready,
  output logic [23:0]  word_out1_net,
  output logic [63:0]  word_out1_value,
  output logic [15:0]  word_out1_delta,

  output logic [3:0]   gate_out0_valid,
  output logic [99:0]  gate_out0_event,
  input  logic [2:0]   gate_out0_credit,
  output logic [3:0]   gate_out1_valid,
  output logic [99:0]  gate_out1_event,
  input  logic [2:0]   gate_out1_credit,
  output logic [3:0]   gate_out2_valid,
  output logic [99:0]  gate_out2_event,
  input  logic [2:0]   gate_out2_credit,
  output logic [3:0]   gate_out3_valid,
  output logic [99:0]  gate_out3_event,
  input  logic [2:0]   gate_out3_credit,
  output logic [3:0]   gate_out4_valid,
  output logic [99:0]  gate_out4_event,
  input  logic [2:0]   gate_out4_credit,
  output logic [3:0]   gate_out5_valid,
  output logic [99:0]  gate_out5_event,
  input  logic [2:0]   gate_out5_credit,
  output logic [3:0]   gate_out6_valid,
  output logic [99:0]  gate_out6_event,
  input  logic [2:0]   gate_out6_credit,
  output logic [3:0]   gate_out7_valid,
  output logic [99:0]  gate_out7_event,
  input  logic [2:0]   gate_out7_credit,

  input  logic         gate_in0_valid,
  input  logic [24:0]  gate_in0_event,
  output logic         gate_in0_credit,
  input  logic         gate_in1_valid,
  input  logic [24:0]  gate_in1_event,
  output logic         gate_in1_credit,
  input  logic         gate_in2_valid,
  input  logic [24:0]  gate_in2_event,
  output logic         gate_in2_credit,
  input  logic         gate_in3_valid,
  input  logic [24:0]  gate_in3_event,
  output logic         gate_in3_credit,
  input  logic         gate_in4_valid,
  input  logic [24:0]  gate_in4_event,
  output logic         gate_in4_credit,
  input  logic         gate_in5_valid,
  input  logic [24:0]  gate_in5_event,
  output logic         gate_in5_credit,
  input  logic         gate_in6_valid,
  input  logic [24:0]  gate_in6_event,
  output logic         gate_in6_credit,
  input  logic         gate_in7_valid,
  input  logic [24:0]  gate_in7_event,
  output logic         gate_in7_credit,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         seq_grant_valid,
  input  logic [15:0]  seq_grant_delta,
  output logic         seq_grant_ready,
  output logic         seq_done_valid,
  output logic [15:0]  seq_done_delta,
  input  logic         seq_done_ready,
  input  logic         seq_sent,
  output logic         seq_idle,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int PORTS = mlb_pkg::PORTS;

  // PORT BUSES
  logic [1:0]              word_in_valid;
  logic [1:0]              word_in_ready;
  logic [1:0][23:0]        word_in_net;
  logic [1:0][63:0]        word_in_value;
  logic [1:0][15:0]        word_in_delta;
  logic [1:0]              word_out_valid;
  logic [1:0]              word_out_ready;
  logic [1:0][23:0]        word_out_net;
  logic [1:0][63:0]        word_out_value;
  logic [1:0][15:0]        word_out_delta;
  logic [PORTS-1:0][3:0]   gate_out_valid;
  logic [PORTS-1:0][99:0]  gate_out_event;
  logic [PORTS-1:0][2:0]   gate_out_credit;
  logic [PORTS-1:0]        gate_in_valid;
  logic [PORTS-1:0][24:0]  gate_in_event;
  logic [PORTS-1:0]        gate_in_credit;

  // RESETS AND ACTIVITY
  logic                    core_rst_sync;
  logic                    reg_rst_sync;
  logic                    core_reset;
  logic                    reg_reset;
  logic                    sweep_active;
  logic [6:0]              sweep_address;
  logic                    active;
  logic                    active_next;
  logic                    initial_credit;

  // SEQUENCER AND WINDOW
  logic                    grant_open;
  logic [15:0]             granted;
  logic [15:0]             base;
  logic                    done_handshake;
  logic                    have_base;
  logic                    grant_ready;
  logic                    have_base_next;
  logic [3:0]              bucket_eligible;

  // INGRESS TO QUEUE
  logic [1:0]              head_valid;
  logic [1:0][23:0]        head_net;
  logic [1:0][63:0]        head_value;
  logic [1:0]              head_late;
  logic [1:0]              head_beyond;
  logic [1:0][1:0]         head_bucket;
  logic                    head_first;
  logic [1:0]              head_taken;
  logic [1:0][23:0]        skid_net;
  logic [1:0]              skid_beyond;
  logic [1:0][1:0]         skid_bucket;
  logic [1:0]              skid_older;
  logic                    ingress_due;
  logic                    ingress_idle_due;

  // QUEUE TO LANES
  logic [LANES-1:0]        pop_valid;
  logic [LANES-1:0][6:0]   pop_slot;
  logic [LANES-1:0][63:0]  pop_value;
  logic [LANES-1:0]        lane_ready;
  logic [LANES-1:0]        lane_empty;
  logic [3:0]              bucket_occupied;
  logic [LANES-1:0]        queue_lane_busy;
  logic [1:0]              count_drop_word;
  logic [1:0]              count_late_word;

  // LANES TO CROSSBAR
  logic [LANES-1:0]            group_valid;
  logic [LANES-1:0][23:0]      group_base;
  logic [LANES-1:0][3:0][5:0]  group_index;
  logic [LANES-1:0][3:0]       group_value;
  logic [LANES-1:0][3:0]       group_slot_valid;
  logic [LANES-1:0][2:0]       group_port;
  logic [LANES-1:0]            group_grant;
  logic [LANES-1:0]            expander_busy;
  logic                        blocked;
  logic [PORTS-1:0][6:0]       port_free;
  logic [LANES-1:0][2:0]       lane_port;
  logic                        ports_empty;

  // RETURN PATH
  logic [LANES-1:0]        ret_valid;
  logic [LANES-1:0][6:0]   ret_slot;
  logic [LANES-1:0][5:0]   ret_index;
  logic [LANES-1:0]        ret_value;
  logic [LANES-1:0][1:0]   ret_delta2;
  logic [LANES-1:0]        ret_ready;
  logic [LANES-1:0]        return_lane_busy;
  logic                    inbound_empty;
  logic [LANES-1:0]        reassembler_busy;
  logic [LANES-1:0]        emit_valid;
  logic [LANES-1:0][23:0]  emit_net;
  logic [LANES-1:0][63:0]  emit_value;
  logic [LANES-1:0][15:0]  emit_delta;
  logic [LANES-1:0][2:0]   egress_count;
  logic                    egress_empty;

  // REGISTER BLOCK
  logic [12:0]               net_base;
  logic [12:0]               return_base;
  logic [PORTS-1:0][5:0]     credit_limit;
  logic [LANES-1:0]          lane_enable;
  logic [LANES-1:0]          map_write_req;
  logic [LANES-1:0]          map_read_req;
  logic [6:0]                map_slot;
  logic [63:0]               map_wdata;
  logic [LANES-1:0]          map_grant;
  logic [LANES-1:0][63:0]    map_rdata;
  logic [LANES-1:0]          count_drop_map;
  logic [PORTS-1:0][1:0]     count_drop_return;

  // LANE CLOCKS
  logic [LANES-1:0]        lane_clock_enable;
  logic [LANES-1:0]        lane_clk;

  // PIN MAPPING
  assign word_in_valid = {word_in1_valid, word_in0_valid};
  assign word_in_net = {word_in1_net, word_in0_net};
  assign word_in_value = {word_in1_value, word_in0_value};
  assign word_in_delta = {word_in1_delta, word_in0_delta};
  // READIES IN RESET
  // The readies are flops that clear one cycle into the internal reset, so they
  // are masked with it to accept nothing in that first cycle.
  assign word_in0_ready = word_in_ready[0] && !core_reset;
  assign word_in1_ready = word_in_ready[1] && !core_reset;
  assign seq_grant_ready = grant_ready && !core_reset;

  assign word_out_ready = {word_out1_ready, word_out0_ready};
  assign word_out0_valid = word_out_valid[0];
  assign word_out0_net = word_out_net[0];
  assign word_out0_value = word_out_value[0];
  assign word_out0_delta = word_out_delta[0];
  assign word_out1_valid = word_out_valid[1];
  assign word_out1_net = word_out_net[1];
  assign word_out1_value = word_out_value[1];
  assign word_out1_delta = word_out_delta[1];

  assign gate_out_credit = {gate_out7_credit, gate_out6_credit, gate_out5_credit, gate_out4_credit,
                            gate_out3_credit, gate_out2_credit, gate_out1_credit, gate_out0_credit};
  assign gate_out0_valid = gate_out_valid[0];
  assign gate_out1_valid = gate_out_valid[1];
  assign gate_out2_valid = gate_out_valid[2];
  assign gate_out3_valid = gate_out_valid[3];
  assign gate_out4_valid = gate_out_valid[4];
  assign gate_out5_valid = gate_out_valid[5];
  assign gate_out6_valid = gate_out_valid[6];
  assign gate_out7_valid = gate_out_valid[7];
  assign gate_out0_event = gate_out_event[0];
  assign gate_out1_event = gate_out_event[1];
  assign gate_out2_event = gate_out_event[2];
  assign gate_out3_event = gate_out_event[3];
  assign gate_out4_event = gate_out_event[4];
  assign gate_out5_event = gate_out_event[5];
  assign gate_out6_event = gate_out_event[6];
  assign gate_out7_event = gate_out_event[7];

  assign gate_in_valid = {gate_in7_valid, gate_in6_valid, gate_in5_valid, gate_in4_valid,
                          gate_in3_valid, gate_in2_valid, gate_in1_valid, gate_in0_valid};
  assign gate_in_event = {gate_in7_event, gate_in6_event, gate_in5_event, gate_in4_event,
                          gate_in3_event, gate_in2_event, gate_in1_event, gate_in0_event};
  assign gate_in0_credit = gate_in_credit[0];
  assign gate_in1_credit = gate_in_credit[1];
  assign gate_in2_credit = gate_in_credit[2];
  assign gate_in3_credit = gate_in_credit[3];
  assign gate_in4_credit = gate_in_credit[4];
  assign gate_in5_credit = gate_in_credit[5];
  assign gate_in6_credit = gate_in_credit[6];
  assign gate_in7_credit = gate_in_credit[7];

  // The chains are stitched after synthesis and scan_in is only read there.
  assign scan_out = '0;

  // RESET SYNCHRONIZERS
  mlb_sync #(.RESET_VALUE(1'b0)) core_reset_sync (
    .clk   (core_clk),
    .reset (1'b0),
    .d     (core_rst_n),
    .q     (core_rst_sync)
  );

  mlb_sync #(.RESET_VALUE(1'b0)) reg_reset_sync (
    .clk   (reg_clk),
    .reset (1'b0),
    .d     (reg_rst_n),
    .q     (reg_rst_sync)
  );

  assign core_reset = !core_rst_sync;
  assign reg_reset = !reg_rst_sync;

  // SWEEP AND ACTIVITY
  mlb_sweep sweep (
    .clk            (core_clk),
    .reset          (core_reset),
    .have_base_next (have_base_next),
    .sweep_active   (sweep_active),
    .sweep_address  (sweep_address),
    .active         (active),
    .active_next    (active_next),
    .initial_credit (initial_credit)
  );

  // SEQUENCER HANDSHAKE
  mlb_sequencer_port sequencer_port (
    .clk              (core_clk),
    .reset            (core_reset),
    .active           (active),
    .active_next      (active_next),
    .seq_grant_valid  (seq_grant_valid),
    .seq_grant_delta  (seq_grant_delta),
    .seq_grant_ready  (grant_ready),
    .seq_done_valid   (seq_done_valid),
    .seq_done_delta   (seq_done_delta),
    .seq_done_ready   (seq_done_ready),
    .seq_sent         (seq_sent),
    .seq_idle         (seq_idle),
    .ingress_due      (ingress_due),
    .ingress_idle_due (ingress_idle_due),
    .bucket_occupied  (bucket_occupied),
    .lanes_empty      (&lane_empty),
    .ports_empty      (ports_empty),
    .return_empty     (inbound_empty && reassembler_busy == '0 && egress_empty),
    .grant_open       (grant_open),
    .granted          (granted),
    .base             (base),
    .done_handshake   (done_handshake),
    .have_base        (have_base),
    .have_base_next   (have_base_next),
    .bucket_eligible  (bucket_eligible)
  );

  // INGRESS
  mlb_ingress ingress (
    .clk             (core_clk),
    .reset           (core_reset),
    .active_next     (active_next),
    .have_base_next  (have_base_next),
    .have_base       (have_base),
    .granted         (granted),
    .base            (base),
    .done_handshake  (done_handshake),
    .done_valid      (seq_done_valid),
    .word_in_valid   (word_in_valid),
    .word_in_ready   (word_in_ready),
    .word_in_net     (word_in_net),
    .word_in_value   (word_in_value),
    .word_in_delta   (word_in_delta),
    .head_valid      (head_valid),
    .head_net        (head_net),
    .head_value      (head_value),
    .head_late       (head_late),
    .head_beyond     (head_beyond),
    .head_bucket     (head_bucket),
    .head_first      (head_first),
    .head_taken      (head_taken),
    .skid_net        (skid_net),
    .skid_beyond     (skid_beyond),
    .skid_bucket     (skid_bucket),
    .skid_older      (skid_older),
    .held_due        (ingress_due),
    .idle_due        (ingress_idle_due)
  );

  // EVENT QUEUE
  mlb_queue #(.LANES(LANES)) queue (
    .clk             (core_clk),
    .reset           (core_reset),
    .head_valid      (head_valid),
    .head_net        (head_net),
    .head_value      (head_value),
    .head_late       (head_late),
    .head_beyond     (head_beyond),
    .head_bucket     (head_bucket),
    .head_first      (head_first),
    .head_taken      (head_taken),
    .skid_net        (skid_net),
    .skid_beyond     (skid_beyond),
    .skid_bucket     (skid_bucket),
    .skid_older      (skid_older),
    .net_base        (net_base),
    .lane_enable     (lane_enable),
    .base_bucket     (base[1:0]),
    .grant_open      (grant_open),
    .bucket_eligible (bucket_eligible),
    .lane_ready      (lane_ready),
    .pop_valid       (pop_valid),
    .pop_slot        (pop_slot),
    .pop_value       (pop_value),
    .blocked         (blocked),
    .lane_port       (lane_port),
    .port_free       (port_free),
    .bucket_occupied (bucket_occupied),
    .lane_busy       (queue_lane_busy),
    .count_drop_word (count_drop_word),
    .count_late_word (count_late_word)
  );

  // LANES
  // A pending map request keeps the lane clock running so that the map port can answer it.
  for (genvar l = 0; l < LANES; l++) begin : lane

    assign lane_clock_enable[l] = core_reset
                               || !active
                               || queue_lane_busy[l]
                               || expander_busy[l]
                               || return_lane_busy[l]
                               || reassembler_busy[l]
                               || map_write_req[l]
                               || map_read_req[l];

    mlb_clock_gate clock_gate (
      .clk         (core_clk),
      .enable      (lane_clock_enable[l]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[l])
    );

    mlb_expander expander (
      .clk              (core_clk),
      .lane_clk         (lane_clk[l]),
      .reset            (core_reset),
      .sweep_active     (sweep_active),
      .sweep_address    (sweep_address),
      .pop_valid        (pop_valid[l]),
      .pop_slot         (pop_slot[l]),
      .pop_value        (pop_value[l]),
      .lane_ready       (lane_ready[l]),
      .lane_empty       (lane_empty[l]),
      .busy             (expander_busy[l]),
      .group_valid      (group_valid[l]),
      .group_base       (group_base[l]),
      .group_index      (group_index[l]),
      .group_value      (group_value[l]),
      .group_slot_valid (group_slot_valid[l]),
      .group_port       (group_port[l]),
      .group_grant      (group_grant[l]),
      .map_write_req    (map_write_req[l]),
      .map_read_req     (map_read_req[l]),
      .map_slot         (map_slot),
      .map_wdata        (map_wdata),
      .map_grant        (map_grant[l]),
      .map_rdata        (map_rdata[l]),
      .count_drop_map   (count_drop_map[l])
    );

    mlb_reassembler #(.LANE(l), .EGRESS_DEPTH(mlb_pkg::EGRESS_DEPTH)) reassembler (
      .clk           (core_clk),
      .lane_clk      (lane_clk[l]),
      .reset         (core_reset),
      .sweep_active  (sweep_active),
      .sweep_address (sweep_address),
      .granted       (granted),
      .return_base   (return_base),
      .ret_valid     (ret_valid[l]),
      .ret_slot      (ret_slot[l]),
      .ret_index     (ret_index[l]),
      .ret_value     (ret_value[l]),
      .ret_delta2    (ret_delta2[l]),
      .ret_ready     (ret_ready[l]),
      .egress_count  (egress_count[l]),
      .emit_valid    (emit_valid[l]),
      .emit_net      (emit_net[l]),
      .emit_value    (emit_value[l]),
      .emit_delta    (emit_delta[l]),
      .busy          (reassembler_busy[l])
    );

  end

  // CROSSBAR
  mlb_crossbar #(.LANES(LANES)) crossbar (
    .clk              (core_clk),
    .reset            (core_reset),
    .active           (active),
    .group_valid      (group_valid),
    .group_base       (group_base),
    .group_index      (group_index),
    .group_value      (group_value),
    .group_slot_valid (group_slot_valid),
    .group_port       (group_port),
    .group_grant      (group_grant),
    .credit_limit     (credit_limit),
    .gate_out_valid   (gate_out_valid),
    .gate_out_event   (gate_out_event),
    .gate_out_credit  (gate_out_credit),
    .blocked          (blocked),
    .port_free        (port_free),
    .lane_port        (lane_port),
    .ports_empty      (ports_empty)
  );

  // RETURN PATH
  mlb_return #(.LANES(LANES), .PORTS(PORTS), .INBOUND_DEPTH(mlb_pkg::INBOUND_DEPTH)) return_path (
    .clk               (core_clk),
    .reset             (core_reset),
    .active            (active),
    .initial_credit    (initial_credit),
    .gate_in_valid     (gate_in_valid),
    .gate_in_event     (gate_in_event),
    .gate_in_credit    (gate_in_credit),
    .ret_valid         (ret_valid),
    .ret_slot          (ret_slot),
    .ret_index         (ret_index),
    .ret_value         (ret_value),
    .ret_delta2        (ret_delta2),
    .ret_ready         (ret_ready),
    .return_lane_busy  (return_lane_busy),
    .inbound_empty     (inbound_empty),
    .count_drop_return (count_drop_return)
  );

  mlb_egress #(.LANES(LANES), .EGRESS_DEPTH(mlb_pkg::EGRESS_DEPTH)) egress (
    .clk            (core_clk),
    .reset          (core_reset),
    .emit_valid     (emit_valid),
    .emit_net       (emit_net),
    .emit_value     (emit_value),
    .emit_delta     (emit_delta),
    .egress_count   (egress_count),
    .word_out_valid (word_out_valid),
    .word_out_ready (word_out_ready),
    .word_out_net   (word_out_net),
    .word_out_value (word_out_value),
    .word_out_delta (word_out_delta),
    .egress_empty   (egress_empty)
  );

  // REGISTER PORT
  mlb_regs #(.LANES(LANES), .PORTS(PORTS)) regs (
    .clk               (core_clk),
    .reset             (core_reset),
    .reg_clk           (reg_clk),
    .reg_reset         (reg_reset),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .active            (active),
    .grant_open        (grant_open),
    .done_valid        (seq_done_valid),
    .base              (base),
    .net_base          (net_base),
    .return_base       (return_base),
    .credit_limit      (credit_limit),
    .lane_enable       (lane_enable),
    .map_write_req     (map_write_req),
    .map_read_req      (map_read_req),
    .map_slot          (map_slot),
    .map_wdata         (map_wdata),
    .map_grant         (map_grant),
    .map_rdata         (map_rdata),
    .count_drop_word   (count_drop_word),
    .count_late_word   (count_late_word),
    .count_drop_map    (count_drop_map),
    .count_drop_return (count_drop_return)
  );

endmodule
