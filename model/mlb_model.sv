// Cycle-accurate reference model of the bridge, written from the specification.
module mlb_model #(
  parameter int LANES = mlb_pkg::LANES
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        word_in0_valid,
  output logic        word_in0_ready,
  input  logic [23:0] word_in0_net,
  input  logic [63:0] word_in0_value,
  input  logic [15:0] word_in0_delta,
  input  logic        word_in1_valid,
  output logic        word_in1_ready,
  input  logic [23:0] word_in1_net,
  input  logic [63:0] word_in1_value,
  input  logic [15:0] word_in1_delta,

  output logic        word_out0_valid,
  input  logic        word_out0_ready,
  output logic [23:0] word_out0_net,
  output logic [63:0] word_out0_value,
  output logic [15:0] word_out0_delta,
  output logic        word_out1_valid,
  input  logic        word_out1_ready,
  output logic [23:0] word_out1_net,
  output logic [63:0] word_out1_value,
  output logic [15:0] word_out1_delta,

  output logic [3:0]  gate_out0_valid,
  output logic [99:0] gate_out0_event,
  input  logic [2:0]  gate_out0_credit,
  output logic [3:0]  gate_out1_valid,
  output logic [99:0] gate_out1_event,
  input  logic [2:0]  gate_out1_credit,
  output logic [3:0]  gate_out2_valid,
  output logic [99:0] gate_out2_event,
  input  logic [2:0]  gate_out2_credit,
  output logic [3:0]  gate_out3_valid,
  output logic [99:0] gate_out3_event,
  input  logic [2:0]  gate_out3_credit,
  output logic [3:0]  gate_out4_valid,
  output logic [99:0] gate_out4_event,
  input  logic [2:0]  gate_out4_credit,
  output logic [3:0]  gate_out5_valid,
  output logic [99:0] gate_out5_event,
  input  logic [2:0]  gate_out5_credit,
  output logic [3:0]  gate_out6_valid,
  output logic [99:0] gate_out6_event,
  input  logic [2:0]  gate_out6_credit,
  output logic [3:0]  gate_out7_valid,
  output logic [99:0] gate_out7_event,
  input  logic [2:0]  gate_out7_credit,

  input  logic        gate_in0_valid,
  input  logic [24:0] gate_in0_event,
  output logic        gate_in0_credit,
  input  logic        gate_in1_valid,
  input  logic [24:0] gate_in1_event,
  output logic        gate_in1_credit,
  input  logic        gate_in2_valid,
  input  logic [24:0] gate_in2_event,
  output logic        gate_in2_credit,
  input  logic        gate_in3_valid,
  input  logic [24:0] gate_in3_event,
  output logic        gate_in3_credit,
  input  logic        gate_in4_valid,
  input  logic [24:0] gate_in4_event,
  output logic        gate_in4_credit,
  input  logic        gate_in5_valid,
  input  logic [24:0] gate_in5_event,
  output logic        gate_in5_credit,
  input  logic        gate_in6_valid,
  input  logic [24:0] gate_in6_event,
  output logic        gate_in6_credit,
  input  logic        gate_in7_valid,
  input  logic [24:0] gate_in7_event,
  output logic        gate_in7_credit,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        seq_grant_valid,
  input  logic [15:0] seq_grant_delta,
  output logic        seq_grant_ready,
  output logic        seq_done_valid,
  output logic [15:0] seq_done_delta,
  input  logic        seq_done_ready,
  input  logic        seq_sent,
  output logic        seq_idle,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int PORTS = 8;
  localparam int BUCKETS = 4;
  localparam int FIFO_DEPTH = 2;
  localparam int REGION_ROWS = 4;
  localparam int SLOTS = 128;
  localparam int MASK_DEPTH = 3;
  localparam int EGRESS_DEPTH = 4;
  localparam int INBOUND_DEPTH = 4;
  localparam logic [7:0] LANE_MASK = 8'((1 << LANES) - 1);

  // TYPES

  typedef struct packed {
    logic        valid;
    logic [23:0] net;
    logic [63:0] value;
    logic [15:0] delta;
  } word_event_t;

  typedef struct packed {
    logic [6:0]  slot;
    logic [63:0] value;
  } queue_entry_t;

  typedef struct packed {
    logic       drop;
    logic       target;
    logic       late;
    logic [2:0] lane;
    logic [1:0] bucket;
  } head_check_t;

  typedef struct packed {
    logic [63:0] mask;
    logic [63:0] value;
    logic [23:0] base;
    logic [2:0]  port;
  } mask_entry_t;

  typedef struct packed {
    logic [3:0]      slot_valid;
    logic [23:0]     base;
    logic [3:0][5:0] index;
    logic [3:0]      value;
    logic [2:0]      port;
  } bit_group_t;

  typedef struct packed {
    logic       valid;
    logic [6:0] slot;
    logic [5:0] index;
    logic       value;
    logic [1:0] delta2;
  } return_event_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_MAP_READ,
    CORE_ACK
  } core_state_t;

  typedef enum logic [1:0] {
    FRONT_IDLE,
    FRONT_WAIT,
    FRONT_ACKED,
    FRONT_DROP
  } front_state_t;

  // HELPERS

  function automatic logic at_or_before(input logic [15:0] delta, input logic [15:0] limit);
    logic [15:0] distance;
    distance = limit - delta;
    return !distance[15];
  endfunction

  // Acceptance stamps are compared as a wrapping difference.
  function automatic logic older(input logic [31:0] stamp, input logic [31:0] reference);
    logic [31:0] difference;
    difference = stamp - reference;
    return difference[31];
  endfunction

  function automatic logic same_target(input head_check_t first, input head_check_t second);
    return first.target && second.target && first.lane == second.lane && first.bucket == second.bucket;
  endfunction

  function automatic logic [15:0] add_saturating(input logic [15:0] count, input int increment);
    int sum;
    sum = int'(count) + increment;
    return (sum > 16'hFFFF) ? 16'hFFFF : 16'(sum);
  endfunction

  // RESET SYNCHRONIZERS

  logic core_sync_first;
  logic core_sync_second;
  logic reg_sync_first;
  logic reg_sync_second;
  wire  core_reset = !core_sync_second;
  wire  reg_reset = !reg_sync_second;

  // CORE STATE

  logic              active;
  logic              sweep_active;
  logic [6:0]        sweep_count;

  // ingress
  word_event_t       head [2];
  word_event_t       skid [2];
  logic [31:0]       head_order [2];  // acceptance stamp, port 0 lower on a tie
  logic [31:0]       skid_order [2];
  logic [31:0]       accept_count;
  logic              in_ready [2];

  // sequencer
  logic              grant_open;
  logic [15:0]       granted;
  logic [15:0]       base;
  logic              have_base;
  logic              done_valid;
  logic              sent_q;
  logic              grant_fresh;
  logic              grant_ready_q;
  logic              idle_q;

  // queue
  logic [1:0]        fifo_count [LANES][BUCKETS];
  queue_entry_t      fifo [LANES][BUCKETS][FIFO_DEPTH];
  logic [2:0]        region_count [LANES][BUCKETS];
  logic [1:0]        region_read [LANES][BUCKETS];
  logic [1:0]        region_write [LANES][BUCKETS];
  logic [63:0]       overflow_mem [SLOTS];
  logic [6:0]        side_slot [SLOTS];
  logic [63:0]       overflow_rdata;
  logic              refill_valid;   // refill read issued last cycle, lands this cycle
  logic [2:0]        refill_lane;
  logic [1:0]        refill_bucket;
  logic [6:0]        refill_row;
  int                refill_last;

  // expander
  logic              pop_valid [LANES];
  queue_entry_t      pop_entry [LANES];
  logic              read_valid [LANES];
  queue_entry_t      read_entry [LANES];
  logic              forward_valid [LANES];
  logic [6:0]        forward_slot [LANES];
  logic [63:0]       forward_value [LANES];
  logic [1:0]        mask_count [LANES];
  mask_entry_t       mask_fifo [LANES][MASK_DEPTH];
  logic              group_valid [LANES];
  bit_group_t        group [LANES];
  logic [SLOTS-1:0]  fresh_out [LANES];
  logic [63:0]       value_mem [LANES][SLOTS];
  logic [63:0]       value_rdata [LANES];
  logic [63:0]       map_mem [LANES][SLOTS];
  logic [63:0]       map_rdata [LANES];

  // crossbar
  logic [6:0]        outstanding [PORTS];
  int                crossbar_last [PORTS];
  logic [3:0]        out_valid [PORTS];
  logic [99:0]       out_event [PORTS];
  logic [2:0]        credit_q [PORTS];
  logic              blocked_q;

  // return
  logic [2:0]        inbound_count [PORTS];
  logic [24:0]       inbound [PORTS][INBOUND_DEPTH];
  logic              return_credit [PORTS];
  logic [3:0]        credit_owed [PORTS];
  int                steer_last [LANES];
  return_event_t     in_stage [LANES];
  return_event_t     merge_stage [LANES];
  logic              run_valid [LANES];
  logic [6:0]        run_slot [LANES];
  logic [1:0]        run_delta2 [LANES];
  logic [63:0]       run_word [LANES];
  logic [63:0]       run_orig [LANES];
  logic              written_valid [LANES];
  logic [6:0]        written_slot [LANES];
  logic [63:0]       written_word [LANES];
  logic [63:0]       shadow_mem [LANES][SLOTS];
  logic [63:0]       shadow_rdata [LANES];
  logic [SLOTS-1:0]  fresh_ret [LANES];

  // egress
  logic [2:0]        egress_count [LANES];
  word_event_t       egress [LANES][EGRESS_DEPTH];
  word_event_t       word_out [2];
  int                egress_last [2];

  // register port, core side
  core_state_t       core_state;
  logic              core_ack;
  logic              core_busy;
  logic              req_sync_first;
  logic              req_sync_second;
  logic [15:0]       capture_addr;
  logic [31:0]       capture_wdata;
  logic              capture_write;
  logic [31:0]       rdata_hold;
  logic [7:0]        lane_enable;
  logic [12:0]       net_base;
  logic [12:0]       return_base;
  logic [5:0]        credit_limit [PORTS];
  logic [15:0]       drop_word;
  logic [15:0]       late_word;
  logic [15:0]       drop_map;
  logic [15:0]       drop_return;
  logic [1:0]        drop_word_pulse;
  logic [1:0]        late_word_pulse;
  logic [1:0]        drop_word_add;
  logic [1:0]        late_word_add;
  logic [3:0]        drop_map_add;
  logic [4:0]        drop_return_add;
  logic              map_staged;
  logic [31:0]       map_stage_low;

  // REGISTER CLOCK STATE

  front_state_t      front_state;
  logic              request_out;
  logic [15:0]       held_addr;
  logic [31:0]       held_wdata;
  logic              held_write;
  logic              reg_ack_q;
  logic [31:0]       reg_rdata_q;
  logic              ack_sync_first;
  logic              ack_sync_second;
  logic              busy_sync_first;
  logic              busy_sync_second;

  // CORE SCRATCH

  logic              active_next;
  logic              grant_handshake;
  logic              done_handshake;
  logic              grant_open_next;
  logic [15:0]       granted_next;
  logic [15:0]       base_next;
  logic              have_base_next;
  logic              expander_empty;
  logic              nothing_due;
  logic              idle_next;

  int                port_free [PORTS];
  logic              lane_granted [LANES];
  logic              blocked_next;
  int                group_count;
  int                pick;
  int                candidate;
  bit_group_t        chosen_group;
  logic [99:0]       event_bits;

  mask_entry_t       masks [MASK_DEPTH];
  int                masks_count;
  logic [63:0]       remaining;
  bit_group_t        next_group;
  int                emitted;
  logic [63:0]       old_value;
  logic [63:0]       map_word;
  logic [63:0]       width_mask;
  logic [63:0]       change_mask;
  int                drop_map_increment;

  logic              bucket_occupied [BUCKETS];
  logic              select_valid;
  logic [1:0]        select_bucket;
  logic [1:0]        bucket;
  logic              lane_ready;
  logic              pop [LANES];

  logic              refill_issue;
  int                refill_issue_lane;
  logic [6:0]        row;

  int                first_port;
  int                port;
  int                other;
  int                lane;
  head_check_t       head_check [2];
  head_check_t       skid_check [2];
  head_check_t       offered_check;
  logic              held_back;
  logic              taken [2];
  logic              stored [2];
  logic              region_busy;
  int                write_count [LANES][BUCKETS];
  queue_entry_t      write_entry [LANES][BUCKETS][FIFO_DEPTH];
  logic              spill_used;
  int                spill_lane;
  logic [1:0]        spill_bucket;
  int                drop_word_increment;
  int                late_word_increment;
  queue_entry_t      entries [FIFO_DEPTH];
  int                entry_count;
  int                region_change;

  word_event_t       input_event;
  logic              accepts [2];
  logic [31:0]       input_order;
  word_event_t       head_next;
  word_event_t       skid_next;
  logic [31:0]       head_order_next;
  logic [31:0]       skid_order_next;

  logic              head_bad [PORTS];
  logic [3:0]        head_lane [PORTS];
  logic              leave [PORTS];
  logic [24:0]       head_event;
  logic              return_ready;
  logic [24:0]       inbound_entries [INBOUND_DEPTH];
  int                inbound_entry_count;
  int                drop_return_increment;
  int                owed_total;
  logic              credit_next;

  return_event_t     merge;
  logic              run_end;
  logic [63:0]       start_word;
  logic              run_valid_next;
  logic [63:0]       run_word_next;
  logic              emit [LANES];
  word_event_t       emit_event [LANES];
  logic [1:0]        delta_distance;
  logic [15:0]       evaluated_delta;

  logic              egress_pop [LANES];
  word_event_t       egress_entries [EGRESS_DEPTH];
  int                egress_entry_count;

  core_state_t       core_state_next;
  logic              access_done;
  int                map_lane;
  logic [6:0]        map_slot;
  logic              map_area;
  logic [31:0]       read_value;
  logic [2:0]        limit_port;

  // HEAD CHECKS

  function automatic head_check_t check_event(input word_event_t held);
    head_check_t result;
    logic [15:0] offset;
    result = '0;
    if (held.valid) begin
      if (int'(held.net[3:0]) >= LANES || held.net[23:11] != net_base || !lane_enable[held.net[2:0]]) begin
        result.drop = 1'b1;
      end else begin
        offset = held.delta - base;
        result.late = offset[15];
        result.lane = held.net[2:0];
        result.bucket = result.late ? base[1:0] : held.delta[1:0];
        result.target = result.late || offset < 16'd4;

        // With done pending, the base bucket is about to take the stamp base+4. An event for the base or
        // before it goes in at once as late against granted+1, so that it stays ahead of a later event of
        // the same net on the other port.
        if (done_valid && (result.late || offset == 16'd0)) begin
          result.late = 1'b1;
          result.bucket = 2'(granted + 16'd1);
          result.target = 1'b1;
        end
      end
    end
    return result;
  endfunction

  // A late event belongs to the base, and anything held before the first grant counts.
  function automatic logic due_for_idle(input word_event_t held);
    logic [15:0] offset;
    offset = held.delta - base;
    return held.valid && (!have_base || at_or_before(offset[15] ? base : held.delta, granted));
  endfunction

  // PORT ARRAYS

  logic              word_in_valid [2];
  logic [23:0]       word_in_net [2];
  logic [63:0]       word_in_value [2];
  logic [15:0]       word_in_delta [2];
  logic              word_out_ready [2];
  logic [2:0]        gate_out_credit [PORTS];
  logic              gate_in_valid [PORTS];
  logic [24:0]       gate_in_event [PORTS];

  assign word_in_valid[0] = word_in0_valid;
  assign word_in_net[0] = word_in0_net;
  assign word_in_value[0] = word_in0_value;
  assign word_in_delta[0] = word_in0_delta;
  assign word_in_valid[1] = word_in1_valid;
  assign word_in_net[1] = word_in1_net;
  assign word_in_value[1] = word_in1_value;
  assign word_in_delta[1] = word_in1_delta;
  assign word_out_ready[0] = word_out0_ready;
  assign word_out_ready[1] = word_out1_ready;

  assign gate_out_credit[0] = gate_out0_credit;
  assign gate_out_credit[1] = gate_out1_credit;
  assign gate_out_credit[2] = gate_out2_credit;
  assign gate_out_credit[3] = gate_out3_credit;
  assign gate_out_credit[4] = gate_out4_credit;
  assign gate_out_credit[5] = gate_out5_credit;
  assign gate_out_credit[6] = gate_out6_credit;
  assign gate_out_credit[7] = gate_out7_credit;

  assign gate_in_valid[0] = gate_in0_valid;
  assign gate_in_valid[1] = gate_in1_valid;
  assign gate_in_valid[2] = gate_in2_valid;
  assign gate_in_valid[3] = gate_in3_valid;
  assign gate_in_valid[4] = gate_in4_valid;
  assign gate_in_valid[5] = gate_in5_valid;
  assign gate_in_valid[6] = gate_in6_valid;
  assign gate_in_valid[7] = gate_in7_valid;
  assign gate_in_event[0] = gate_in0_event;
  assign gate_in_event[1] = gate_in1_event;
  assign gate_in_event[2] = gate_in2_event;
  assign gate_in_event[3] = gate_in3_event;
  assign gate_in_event[4] = gate_in4_event;
  assign gate_in_event[5] = gate_in5_event;
  assign gate_in_event[6] = gate_in6_event;
  assign gate_in_event[7] = gate_in7_event;

  // OUTPUTS

  // No handshake may complete into logic that is being reset, the first reset cycle included.
  assign word_in0_ready = in_ready[0] && !core_reset;
  assign word_in1_ready = in_ready[1] && !core_reset;

  assign word_out0_valid = word_out[0].valid;
  assign word_out0_net = word_out[0].net;
  assign word_out0_value = word_out[0].value;
  assign word_out0_delta = word_out[0].delta;
  assign word_out1_valid = word_out[1].valid;
  assign word_out1_net = word_out[1].net;
  assign word_out1_value = word_out[1].value;
  assign word_out1_delta = word_out[1].delta;

  assign gate_out0_valid = out_valid[0];
  assign gate_out1_valid = out_valid[1];
  assign gate_out2_valid = out_valid[2];
  assign gate_out3_valid = out_valid[3];
  assign gate_out4_valid = out_valid[4];
  assign gate_out5_valid = out_valid[5];
  assign gate_out6_valid = out_valid[6];
  assign gate_out7_valid = out_valid[7];
  assign gate_out0_event = out_event[0];
  assign gate_out1_event = out_event[1];
  assign gate_out2_event = out_event[2];
  assign gate_out3_event = out_event[3];
  assign gate_out4_event = out_event[4];
  assign gate_out5_event = out_event[5];
  assign gate_out6_event = out_event[6];
  assign gate_out7_event = out_event[7];

  assign gate_in0_credit = return_credit[0];
  assign gate_in1_credit = return_credit[1];
  assign gate_in2_credit = return_credit[2];
  assign gate_in3_credit = return_credit[3];
  assign gate_in4_credit = return_credit[4];
  assign gate_in5_credit = return_credit[5];
  assign gate_in6_credit = return_credit[6];
  assign gate_in7_credit = return_credit[7];

  assign reg_ack = reg_ack_q;
  assign reg_rdata = reg_rdata_q;

  assign seq_grant_ready = grant_ready_q && !core_reset;
  assign seq_done_valid = done_valid;
  assign seq_done_delta = granted;
  assign seq_idle = idle_q;

  assign scan_out = '0;

  // POWER-UP STATE

  // Start every flop at a defined value so that a four-state run has no unknown before the first reset.
  initial begin
    core_sync_first = 1'b0;
    core_sync_second = 1'b0;
    reg_sync_first = 1'b0;
    reg_sync_second = 1'b0;
    for (int index = 0; index < SLOTS; index++) begin
      overflow_mem[index] = '0;
      side_slot[index] = '0;
      for (int lane_index = 0; lane_index < LANES; lane_index++) begin
        value_mem[lane_index][index] = '0;
        map_mem[lane_index][index] = '0;
        shadow_mem[lane_index][index] = '0;
      end
    end
    overflow_rdata = '0;
    for (int lane_index = 0; lane_index < LANES; lane_index++) begin
      value_rdata[lane_index] = '0;
      map_rdata[lane_index] = '0;
      shadow_rdata[lane_index] = '0;
    end
    capture_addr = '0;
    capture_wdata = '0;
    capture_write = 1'b0;
    rdata_hold = '0;
    held_addr = '0;
    held_wdata = '0;
    held_write = 1'b0;
    reg_rdata_q = '0;
    map_stage_low = '0;
    core_reset_state();
    front_reset_state();
  end

  // Blocking form of the core reset, used once at time zero.
  task automatic core_reset_state();
    active = 1'b0;
    sweep_active = 1'b1;
    sweep_count = '0;
    for (int index = 0; index < 2; index++) begin
      head[index] = '0;
      skid[index] = '0;
      head_order[index] = '0;
      skid_order[index] = '0;
      in_ready[index] = 1'b0;
      word_out[index] = '0;
      egress_last[index] = LANES - 1;
    end
    accept_count = '0;
    grant_open = 1'b0;
    granted = '0;
    base = '0;
    have_base = 1'b0;
    done_valid = 1'b0;
    sent_q = 1'b0;
    grant_fresh = 1'b0;
    grant_ready_q = 1'b0;
    idle_q = 1'b0;
    for (int lane_index = 0; lane_index < LANES; lane_index++) begin
      for (int bucket_index = 0; bucket_index < BUCKETS; bucket_index++) begin
        fifo_count[lane_index][bucket_index] = '0;
        fifo[lane_index][bucket_index][0] = '0;
        fifo[lane_index][bucket_index][1] = '0;
        region_count[lane_index][bucket_index] = '0;
        region_read[lane_index][bucket_index] = '0;
        region_write[lane_index][bucket_index] = '0;
      end
      pop_valid[lane_index] = 1'b0;
      pop_entry[lane_index] = '0;
      read_valid[lane_index] = 1'b0;
      read_entry[lane_index] = '0;
      forward_valid[lane_index] = 1'b0;
      forward_slot[lane_index] = '0;
      forward_value[lane_index] = '0;
      mask_count[lane_index] = '0;
      for (int index = 0; index < MASK_DEPTH; index++) mask_fifo[lane_index][index] = '0;
      group_valid[lane_index] = 1'b0;
      group[lane_index] = '0;
      fresh_out[lane_index] = '1;
      steer_last[lane_index] = PORTS - 1;
      in_stage[lane_index] = '0;
      merge_stage[lane_index] = '0;
      run_valid[lane_index] = 1'b0;
      run_slot[lane_index] = '0;
      run_delta2[lane_index] = '0;
      run_word[lane_index] = '0;
      run_orig[lane_index] = '0;
      written_valid[lane_index] = 1'b0;
      written_slot[lane_index] = '0;
      written_word[lane_index] = '0;
      fresh_ret[lane_index] = '1;
      egress_count[lane_index] = '0;
      for (int index = 0; index < EGRESS_DEPTH; index++) egress[lane_index][index] = '0;
    end
    refill_valid = 1'b0;
    refill_lane = '0;
    refill_bucket = '0;
    refill_row = '0;
    refill_last = LANES - 1;
    for (int port_index = 0; port_index < PORTS; port_index++) begin
      outstanding[port_index] = '0;
      crossbar_last[port_index] = LANES - 1;
      out_valid[port_index] = '0;
      out_event[port_index] = '0;
      credit_q[port_index] = '0;
      inbound_count[port_index] = '0;
      for (int index = 0; index < INBOUND_DEPTH; index++) inbound[port_index][index] = '0;
      return_credit[port_index] = 1'b0;
      credit_owed[port_index] = 4'd4;
      credit_limit[port_index] = 6'd16;
    end
    blocked_q = 1'b0;
    core_state = CORE_IDLE;
    core_ack = 1'b0;
    core_busy = 1'b0;
    req_sync_first = 1'b0;
    req_sync_second = 1'b0;
    lane_enable = LANE_MASK;
    net_base = '0;
    return_base = '0;
    drop_word = '0;
    late_word = '0;
    drop_map = '0;
    drop_return = '0;
    drop_word_pulse = '0;
    late_word_pulse = '0;
    drop_word_add = '0;
    late_word_add = '0;
    drop_map_add = '0;
    drop_return_add = '0;
    map_staged = 1'b0;
  endtask

  task automatic front_reset_state();
    front_state = FRONT_IDLE;
    request_out = 1'b0;
    reg_ack_q = 1'b0;
    ack_sync_first = 1'b0;
    ack_sync_second = 1'b0;
    busy_sync_first = 1'b1;
    busy_sync_second = 1'b1;
  endtask

  // CORE CLOCK

  always @(posedge core_clk) begin
    core_sync_first <= core_rst_n;
    core_sync_second <= core_sync_first;
    req_sync_first <= request_out;
    req_sync_second <= req_sync_first;

    if (core_reset) begin

      // CORE RESET
      active <= 1'b0;
      sweep_active <= 1'b1;
      sweep_count <= '0;
      for (int index = 0; index < 2; index++) begin
        head[index] <= '0;
        skid[index] <= '0;
        head_order[index] <= '0;
        skid_order[index] <= '0;
        in_ready[index] <= 1'b0;
        word_out[index] <= '0;
        egress_last[index] <= LANES - 1;
      end
      accept_count <= '0;
      grant_open <= 1'b0;
      granted <= '0;
      base <= '0;
      have_base <= 1'b0;
      done_valid <= 1'b0;
      sent_q <= 1'b0;
      grant_fresh <= 1'b0;
      grant_ready_q <= 1'b0;
      idle_q <= 1'b0;
      for (int lane_index = 0; lane_index < LANES; lane_index++) begin
        for (int bucket_index = 0; bucket_index < BUCKETS; bucket_index++) begin
          fifo_count[lane_index][bucket_index] <= '0;
          region_count[lane_index][bucket_index] <= '0;
          region_read[lane_index][bucket_index] <= '0;
          region_write[lane_index][bucket_index] <= '0;
        end
        pop_valid[lane_index] <= 1'b0;
        read_valid[lane_index] <= 1'b0;
        forward_valid[lane_index] <= 1'b0;
        mask_count[lane_index] <= '0;
        group_valid[lane_index] <= 1'b0;
        group[lane_index] <= '0;
        fresh_out[lane_index] <= '1;
        steer_last[lane_index] <= PORTS - 1;
        in_stage[lane_index] <= '0;
        merge_stage[lane_index] <= '0;
        run_valid[lane_index] <= 1'b0;
        written_valid[lane_index] <= 1'b0;
        fresh_ret[lane_index] <= '1;
        egress_count[lane_index] <= '0;
      end
      refill_valid <= 1'b0;
      refill_last <= LANES - 1;
      for (int port_index = 0; port_index < PORTS; port_index++) begin
        outstanding[port_index] <= '0;
        crossbar_last[port_index] <= LANES - 1;
        out_valid[port_index] <= '0;
        out_event[port_index] <= '0;
        credit_q[port_index] <= '0;
        inbound_count[port_index] <= '0;
        return_credit[port_index] <= 1'b0;
        credit_owed[port_index] <= 4'd4;
        credit_limit[port_index] <= 6'd16;
      end
      blocked_q <= 1'b0;
      lane_enable <= LANE_MASK;
      net_base <= '0;
      return_base <= '0;
      drop_word <= '0;
      late_word <= '0;
      drop_map <= '0;
      drop_return <= '0;
      drop_word_pulse <= '0;
      late_word_pulse <= '0;
      drop_word_add <= '0;
      late_word_add <= '0;
      drop_map_add <= '0;
      drop_return_add <= '0;
      map_staged <= 1'b0;

      // An acknowledged access keeps its ack through the reset until the request falls, so the
      // register domain never sees the ack drop under a request it still holds. Anything earlier is
      // abandoned and taken again after the sweep.
      if (core_state == CORE_ACK && req_sync_second) begin
        core_state <= CORE_ACK;
        core_ack <= 1'b1;
        core_busy <= 1'b1;
      end else begin
        core_state <= CORE_IDLE;
        core_ack <= 1'b0;
        core_busy <= 1'b0;
      end

    end else begin

      // SWEEP AND ACTIVE
      active_next = active;
      if (sweep_active) begin
        for (int lane_index = 0; lane_index < LANES; lane_index++) begin
          value_mem[lane_index][sweep_count] <= '0;
          shadow_mem[lane_index][sweep_count] <= '0;
          map_mem[lane_index][sweep_count] <= '0;
        end
        sweep_count <= sweep_count + 7'd1;
        if (sweep_count == 7'd127) begin
          sweep_active <= 1'b0;
          active_next = 1'b1;
        end
      end
      active <= active_next;

      // GRANT AND DONE HANDSHAKES
      grant_handshake = seq_grant_valid && grant_ready_q;
      done_handshake = done_valid && seq_done_ready;
      grant_open_next = grant_open;
      granted_next = granted;
      base_next = base;
      have_base_next = have_base;
      if (grant_handshake) begin
        grant_open_next = 1'b1;
        granted_next = seq_grant_delta;
        have_base_next = 1'b1;
      end

      // only the first grant after a reset sets the base
      if (grant_handshake && !have_base) begin
        base_next = seq_grant_delta;
      end
      if (done_handshake) begin
        grant_open_next = 1'b0;
        base_next = granted + 16'd1;
      end
      grant_open <= grant_open_next;
      granted <= granted_next;
      base <= base_next;
      have_base <= have_base_next;
      grant_fresh <= grant_handshake;
      sent_q <= seq_sent;
      grant_ready_q <= active_next && !grant_open_next;

      // CROSSBAR GRANT
      for (int port_index = 0; port_index < PORTS; port_index++) begin
        port_free[port_index] = int'(credit_limit[port_index]) - int'(outstanding[port_index]);
        if (port_free[port_index] < 0) port_free[port_index] = 0;
      end
      for (int lane_index = 0; lane_index < LANES; lane_index++) lane_granted[lane_index] = 1'b0;
      for (int port_index = 0; port_index < PORTS; port_index++) begin
        pick = -1;
        for (int step = 1; step <= LANES; step++) begin
          candidate = (crossbar_last[port_index] + step) % LANES;
          if (pick < 0 && group_valid[candidate] && int'(group[candidate].port) == port_index
              && $countones(group[candidate].slot_valid) <= port_free[port_index])
            pick = candidate;
        end
        group_count = 0;
        event_bits = '0;
        if (pick >= 0) begin
          chosen_group = group[pick];
          lane_granted[pick] = 1'b1;
          crossbar_last[port_index] <= pick;
          group_count = $countones(chosen_group.slot_valid);
          // Unused slots hold index 0 and value 0, so they carry the bare gate net base.
          for (int slot_index = 0; slot_index < 4; slot_index++)
            event_bits[25*slot_index +: 25] = {chosen_group.value[slot_index],
                                               chosen_group.base + 24'(chosen_group.index[slot_index])};
          out_valid[port_index] <= chosen_group.slot_valid;
        end else begin
          out_valid[port_index] <= '0;
        end
        out_event[port_index] <= event_bits;
        begin
          int count_next;
          count_next = int'(outstanding[port_index]) + group_count - int'(credit_q[port_index]);
          if (count_next < 0) count_next = 0;
          outstanding[port_index] <= 7'(count_next);
        end
        credit_q[port_index] <= active ? gate_out_credit[port_index] : 3'd0;
      end

      // Contention alone is not a block; only a group that its port cannot cover stalls the queue.
      blocked_next = 1'b0;
      for (int lane_index = 0; lane_index < LANES; lane_index++)
        if (group_valid[lane_index] && !lane_granted[lane_index]
            && $countones(group[lane_index].slot_valid) > port_free[group[lane_index].port])
          blocked_next = 1'b1;
      blocked_q <= blocked_next;

      // QUEUE SELECT
      for (int bucket_index = 0; bucket_index < BUCKETS; bucket_index++) begin
        bucket_occupied[bucket_index] = refill_valid && refill_bucket == 2'(bucket_index);
        for (int lane_index = 0; lane_index < LANES; lane_index++)
          if (fifo_count[lane_index][bucket_index] != 0 || region_count[lane_index][bucket_index] != 0)
            bucket_occupied[bucket_index] = 1'b1;
      end
      select_valid = 1'b0;
      select_bucket = '0;
      if (grant_open) begin
        for (int step = 0; step < BUCKETS; step++) begin
          bucket = base[1:0] + 2'(step);
          if (!select_valid && at_or_before(base + 16'(step), granted) && bucket_occupied[bucket]) begin
            select_valid = 1'b1;
            select_bucket = bucket;
          end
        end
      end
      for (int lane_index = 0; lane_index < LANES; lane_index++) begin
        lane_ready = (int'(pop_valid[lane_index]) + int'(read_valid[lane_index]) + int'(mask_count[lane_index])) <= 2;
        pop[lane_index] = select_valid && !blocked_q && fifo_count[lane_index][select_bucket] != 0 && lane_ready;
      end

      // REFILL ISSUE
      refill_issue = 1'b0;
      refill_issue_lane = 0;
      if (grant_open) begin
        bucket = base[1:0];
        for (int step = 1; step <= LANES; step++) begin
          candidate = (refill_last + step) % LANES;
          if (!refill_issue && region_count[candidate][bucket] != 0
              && !(refill_valid && int'(refill_lane) == candidate && refill_bucket == bucket)
              && fifo_count[candidate][bucket] < 2) begin
            refill_issue = 1'b1;
            refill_issue_lane = candidate;
          end
        end
        if (refill_issue) begin
          row = {3'(refill_issue_lane), bucket, region_read[refill_issue_lane][bucket]};
          overflow_rdata <= overflow_mem[row];
          region_read[refill_issue_lane][bucket] <= region_read[refill_issue_lane][bucket] + 2'd1;
          refill_last <= refill_issue_lane;
          refill_lane <= 3'(refill_issue_lane);
          refill_bucket <= bucket;
          refill_row <= row;
        end
      end
      refill_valid <= refill_issue;

      // QUEUE STORE
      for (int port_index = 0; port_index < 2; port_index++) begin
        head_check[port_index] = check_event(head[port_index]);
        skid_check[port_index] = check_event(skid[port_index]);
        taken[port_index] = 1'b0;
        stored[port_index] = 1'b0;
      end
      first_port = (head[0].valid && head[1].valid && older(head_order[1], head_order[0])) ? 1 : 0;
      for (int lane_index = 0; lane_index < LANES; lane_index++)
        for (int bucket_index = 0; bucket_index < BUCKETS; bucket_index++)
          write_count[lane_index][bucket_index] = 0;
      spill_used = 1'b0;
      spill_lane = 0;
      spill_bucket = '0;
      drop_word_increment = 0;
      late_word_increment = 0;
      for (int order = 0; order < 2; order++) begin
        port = (order == 0) ? first_port : 1 - first_port;
        other = 1 - port;
        offered_check = head_check[port];
        if (offered_check.drop) begin
          taken[port] = 1'b1;
          drop_word_increment++;
        end else if (offered_check.target) begin
          lane = int'(offered_check.lane);
          bucket = offered_check.bucket;

          // An older event of the other port for the same FIFO goes in first, even from its skid register.
          held_back = (older(head_order[other], head_order[port]) && !stored[other]
                       && same_target(head_check[other], offered_check))
                      || (older(skid_order[other], head_order[port])
                          && same_target(skid_check[other], offered_check));

          if (!held_back) begin
            region_busy = region_count[lane][bucket] != 0
                          || (refill_valid && int'(refill_lane) == lane && refill_bucket == bucket);
            if (!region_busy && int'(fifo_count[lane][bucket]) + write_count[lane][bucket] < FIFO_DEPTH) begin
              write_entry[lane][bucket][write_count[lane][bucket]] = {head[port].net[10:4], head[port].value};
              write_count[lane][bucket]++;
              stored[port] = 1'b1;
            end else if (region_count[lane][bucket] < 3'(REGION_ROWS) && !spill_used) begin
              row = {3'(lane), bucket, region_write[lane][bucket]};
              overflow_mem[row] <= head[port].value;
              side_slot[row] <= head[port].net[10:4];
              region_write[lane][bucket] <= region_write[lane][bucket] + 2'd1;
              spill_used = 1'b1;
              spill_lane = lane;
              spill_bucket = bucket;
              stored[port] = 1'b1;
            end
          end
          taken[port] = stored[port];
          if (stored[port] && offered_check.late) late_word_increment++;
        end
      end

      // QUEUE UPDATE
      for (int lane_index = 0; lane_index < LANES; lane_index++) begin
        for (int bucket_index = 0; bucket_index < BUCKETS; bucket_index++) begin
          entries = fifo[lane_index][bucket_index];
          entry_count = int'(fifo_count[lane_index][bucket_index]);
          if (pop[lane_index] && select_bucket == 2'(bucket_index)) begin
            entries[0] = entries[1];
            entries[1] = '0;
            entry_count--;
          end
          region_change = 0;
          if (refill_valid && int'(refill_lane) == lane_index && int'(refill_bucket) == bucket_index) begin
            entries[entry_count] = {side_slot[refill_row], overflow_rdata};
            entry_count++;
            region_change--;
          end
          for (int index = 0; index < write_count[lane_index][bucket_index]; index++) begin
            entries[entry_count] = write_entry[lane_index][bucket_index][index];
            entry_count++;
          end
          if (spill_used && spill_lane == lane_index && int'(spill_bucket) == bucket_index) region_change++;
          fifo[lane_index][bucket_index] <= entries;
          fifo_count[lane_index][bucket_index] <= 2'(entry_count);
          region_count[lane_index][bucket_index] <= 3'(int'(region_count[lane_index][bucket_index]) + region_change);
        end
      end

      // INGRESS
      for (int port_index = 0; port_index < 2; port_index++)
        accepts[port_index] = word_in_valid[port_index] && in_ready[port_index];
      for (int port_index = 0; port_index < 2; port_index++) begin
        input_event = {1'b1, word_in_net[port_index], word_in_value[port_index], word_in_delta[port_index]};
        input_order = accept_count + ((port_index == 1 && accepts[0]) ? 32'd1 : 32'd0);
        skid_next = skid[port_index];
        skid_order_next = skid_order[port_index];
        if (!head[port_index].valid || taken[port_index]) begin
          head_next = skid[port_index].valid ? skid[port_index] : (accepts[port_index] ? input_event : '0);
          head_order_next = skid[port_index].valid ? skid_order[port_index] : input_order;
          skid_next = '0;
        end else begin
          head_next = head[port_index];
          head_order_next = head_order[port_index];
          if (accepts[port_index]) begin
            skid_next = input_event;
            skid_order_next = input_order;
          end
        end
        head[port_index] <= head_next;
        skid[port_index] <= skid_next;
        head_order[port_index] <= head_order_next;
        skid_order[port_index] <= skid_order_next;
        in_ready[port_index] <= active_next && have_base_next && !skid_next.valid;
      end
      accept_count <= accept_count + 32'(int'(accepts[0]) + int'(accepts[1]));

      // EXPANDER
      drop_map_increment = 0;
      for (int lane_index = 0; lane_index < LANES; lane_index++) begin
        masks = mask_fifo[lane_index];
        masks_count = int'(mask_count[lane_index]);

        // four lowest changed bits
        if (!group_valid[lane_index] || lane_granted[lane_index]) begin
          next_group = '0;
          if (masks_count > 0) begin
            remaining = masks[0].mask;
            next_group.base = masks[0].base;
            next_group.port = masks[0].port;
            emitted = 0;
            for (int bit_index = 0; bit_index < 64; bit_index++) begin
              if (remaining[bit_index] && emitted < 4) begin
                next_group.slot_valid[emitted] = 1'b1;
                next_group.index[emitted] = 6'(bit_index);
                next_group.value[emitted] = masks[0].value[bit_index];
                remaining[bit_index] = 1'b0;
                emitted++;
              end
            end
            if (remaining == '0) begin
              for (int index = 0; index < MASK_DEPTH - 1; index++) masks[index] = masks[index + 1];
              masks[MASK_DEPTH - 1] = '0;
              masks_count--;
            end else begin
              masks[0].mask = remaining;
            end
          end
          group[lane_index] <= next_group;
          group_valid[lane_index] <= next_group.slot_valid != '0;
        end

        // compare and write back
        forward_valid[lane_index] <= 1'b0;
        if (read_valid[lane_index]) begin
          old_value = (forward_valid[lane_index] && forward_slot[lane_index] == read_entry[lane_index].slot)
                      ? forward_value[lane_index] : value_rdata[lane_index];
          map_word = map_rdata[lane_index];
          if (!map_word[33] || map_word[63:34] != '0) begin
            drop_map_increment++;
          end else begin
            width_mask = '0;
            for (int bit_index = 0; bit_index < 64; bit_index++)
              if (bit_index <= int'(map_word[29:24])) width_mask[bit_index] = 1'b1;
            change_mask = fresh_out[lane_index][read_entry[lane_index].slot]
                          ? width_mask : ((old_value ^ read_entry[lane_index].value) & width_mask);
            value_mem[lane_index][read_entry[lane_index].slot] <= read_entry[lane_index].value;
            forward_valid[lane_index] <= 1'b1;
            forward_slot[lane_index] <= read_entry[lane_index].slot;
            forward_value[lane_index] <= read_entry[lane_index].value;
            fresh_out[lane_index][read_entry[lane_index].slot] <= 1'b0;
            if (change_mask != '0) begin
              masks[masks_count] = {change_mask, read_entry[lane_index].value, map_word[23:0], map_word[32:30]};
              masks_count++;
            end
          end
        end
        mask_fifo[lane_index] <= masks;
        mask_count[lane_index] <= 2'(masks_count);

        // memory read
        if (pop_valid[lane_index]) begin
          value_rdata[lane_index] <= value_mem[lane_index][pop_entry[lane_index].slot];
          map_rdata[lane_index] <= map_mem[lane_index][pop_entry[lane_index].slot];
        end
        read_valid[lane_index] <= pop_valid[lane_index];
        read_entry[lane_index] <= pop_entry[lane_index];

        // pop
        pop_valid[lane_index] <= pop[lane_index];
        pop_entry[lane_index] <= pop[lane_index] ? fifo[lane_index][select_bucket][0] : '0;
      end

      // INBOUND BUFFERS AND STEERING
      for (int port_index = 0; port_index < PORTS; port_index++) begin
        head_event = inbound[port_index][0];
        head_lane[port_index] = head_event[16:13];
        head_bad[port_index] = inbound_count[port_index] != 0
                               && (int'(head_event[16:13]) >= LANES || head_event[23:19] != '0);
        leave[port_index] = head_bad[port_index];
      end
      for (int lane_index = 0; lane_index < LANES; lane_index++) begin
        return_ready = (int'(egress_count[lane_index]) + int'(in_stage[lane_index].valid)
                        + int'(merge_stage[lane_index].valid) + int'(run_valid[lane_index])) <= EGRESS_DEPTH - 1;
        pick = -1;
        if (return_ready) begin
          for (int step = 1; step <= PORTS; step++) begin
            candidate = (steer_last[lane_index] + step) % PORTS;
            if (pick < 0 && inbound_count[candidate] != 0 && !head_bad[candidate]
                && int'(head_lane[candidate]) == lane_index)
              pick = candidate;
          end
        end
        if (pick >= 0) begin
          head_event = inbound[pick][0];
          leave[pick] = 1'b1;
          steer_last[lane_index] <= pick;
          in_stage[lane_index] <= {1'b1, head_event[12:6], head_event[5:0], head_event[24], head_event[18:17]};
        end else begin
          in_stage[lane_index] <= '0;
        end
      end
      drop_return_increment = 0;
      for (int port_index = 0; port_index < PORTS; port_index++) begin
        inbound_entries = inbound[port_index];
        inbound_entry_count = int'(inbound_count[port_index]);
        if (head_bad[port_index]) drop_return_increment++;
        if (leave[port_index]) begin
          for (int index = 0; index < INBOUND_DEPTH - 1; index++) inbound_entries[index] = inbound_entries[index + 1];
          inbound_entries[INBOUND_DEPTH - 1] = '0;
          inbound_entry_count--;
        end
        if (active && gate_in_valid[port_index]) begin
          if (inbound_count[port_index] < 3'(INBOUND_DEPTH)) begin
            inbound_entries[inbound_entry_count] = gate_in_event[port_index];
            inbound_entry_count++;
          end else begin
            drop_return_increment++;
          end
        end
        inbound[port_index] <= inbound_entries;
        inbound_count[port_index] <= 3'(inbound_entry_count);

        // The four initial credits and the credits of leaving heads share one wire, so any that meet
        // in one cycle are owed and sent in the following cycles. The initial ones wait for the first
        // grant, because a return stamped before granted is valid would get a wrong delta.
        owed_total = int'(credit_owed[port_index]) + int'(leave[port_index]);
        credit_next = active_next && have_base_next && owed_total != 0;
        return_credit[port_index] <= credit_next;
        credit_owed[port_index] <= 4'(owed_total - int'(credit_next));
      end

      // REASSEMBLER
      for (int lane_index = 0; lane_index < LANES; lane_index++) begin
        if (in_stage[lane_index].valid)
          shadow_rdata[lane_index] <= shadow_mem[lane_index][in_stage[lane_index].slot];
        merge_stage[lane_index] <= in_stage[lane_index];

        merge = merge_stage[lane_index];
        run_end = 1'b0;
        run_valid_next = run_valid[lane_index];
        run_word_next = run_word[lane_index];
        if (merge.valid) begin
          if (run_valid[lane_index] && run_slot[lane_index] == merge.slot && run_delta2[lane_index] == merge.delta2) begin
            run_word_next[merge.index] = merge.value;
          end else begin
            // A run of the same slot that ends now is newer than both the shadow and the last write.
            if (run_valid[lane_index] && run_slot[lane_index] == merge.slot)
              start_word = run_word[lane_index];
            else if (written_valid[lane_index] && written_slot[lane_index] == merge.slot)
              start_word = written_word[lane_index];
            else
              start_word = shadow_rdata[lane_index];
            run_end = run_valid[lane_index];
            run_valid_next = 1'b1;
            run_word_next = start_word;
            run_word_next[merge.index] = merge.value;
            run_slot[lane_index] <= merge.slot;
            run_delta2[lane_index] <= merge.delta2;
            run_orig[lane_index] <= start_word;
          end
        end else if (run_valid[lane_index]) begin
          run_end = 1'b1;
          run_valid_next = 1'b0;
        end
        run_valid[lane_index] <= run_valid_next;
        run_word[lane_index] <= run_word_next;

        emit[lane_index] = 1'b0;
        emit_event[lane_index] = '0;
        if (run_end) begin
          shadow_mem[lane_index][run_slot[lane_index]] <= run_word[lane_index];
          written_valid[lane_index] <= 1'b1;
          written_slot[lane_index] <= run_slot[lane_index];
          written_word[lane_index] <= run_word[lane_index];
          fresh_ret[lane_index][run_slot[lane_index]] <= 1'b0;
          if (run_word[lane_index] != run_orig[lane_index] || fresh_ret[lane_index][run_slot[lane_index]]) begin
            delta_distance = granted[1:0] - run_delta2[lane_index];
            evaluated_delta = granted - 16'(delta_distance);
            emit[lane_index] = 1'b1;
            emit_event[lane_index] = {1'b1, return_base, run_slot[lane_index], 4'(lane_index),
                                      run_word[lane_index], evaluated_delta + 16'd1};
          end
        end
      end

      // EGRESS
      for (int lane_index = 0; lane_index < LANES; lane_index++) egress_pop[lane_index] = 1'b0;
      for (int word_port = 0; word_port < 2; word_port++) begin
        if (!word_out[word_port].valid || word_out_ready[word_port]) begin
          pick = -1;
          for (int step = 1; step <= LANES; step++) begin
            candidate = (egress_last[word_port] + step) % LANES;
            if (pick < 0 && candidate % 2 == word_port && egress_count[candidate] != 0) pick = candidate;
          end
          if (pick >= 0) begin
            egress_pop[pick] = 1'b1;
            egress_last[word_port] <= pick;
            word_out[word_port] <= egress[pick][0];
          end else begin
            word_out[word_port] <= '0;
          end
        end
      end
      for (int lane_index = 0; lane_index < LANES; lane_index++) begin
        egress_entries = egress[lane_index];
        egress_entry_count = int'(egress_count[lane_index]);
        if (egress_pop[lane_index]) begin
          for (int index = 0; index < EGRESS_DEPTH - 1; index++) egress_entries[index] = egress_entries[index + 1];
          egress_entries[EGRESS_DEPTH - 1] = '0;
          egress_entry_count--;
        end
        if (emit[lane_index]) begin
          egress_entries[egress_entry_count] = emit_event[lane_index];
          egress_entry_count++;
        end
        egress[lane_index] <= egress_entries;
        egress_count[lane_index] <= 3'(egress_entry_count);
      end

      // REGISTER ACCESS
      core_state_next = core_state;
      access_done = 1'b0;
      map_area = capture_addr >= 16'h1000 && capture_addr < 16'h3000 && capture_addr[1:0] == 2'b00;
      map_lane = int'(capture_addr[15:10]) - 4;
      map_slot = capture_addr[9:3];
      limit_port = 3'((capture_addr - 16'h0010) >> 2);
      case (core_state)
        CORE_IDLE: begin
          if (req_sync_second && active) begin
            capture_addr <= held_addr;
            capture_wdata <= held_wdata;
            capture_write <= held_write;
            core_state_next = CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (map_area && map_lane < LANES) begin
            if (capture_write && !capture_addr[2]) begin
              map_stage_low <= capture_wdata;
              map_staged <= 1'b1;
              rdata_hold <= '0;
              access_done = 1'b1;
            end else if (capture_write && !map_staged) begin
              rdata_hold <= '0;
              access_done = 1'b1;
            end else if (!pop_valid[map_lane]) begin
              if (capture_write) begin
                map_mem[map_lane][map_slot] <= {capture_wdata, map_stage_low};
                rdata_hold <= '0;
                access_done = 1'b1;
              end else begin
                map_rdata[map_lane] <= map_mem[map_lane][map_slot];
                core_state_next = CORE_MAP_READ;
              end
            end
          end else begin
            read_value = '0;
            if (capture_addr[1:0] == 2'b00) begin
              case (capture_addr)
                16'h0000: read_value = {16'h4D4C, 8'(LANES), 8'h01};
                16'h0004: read_value = {24'd0, lane_enable};
                16'h0008: read_value = {19'd0, net_base};
                16'h000C: read_value = {19'd0, return_base};
                16'h0040: read_value = {base, 13'd0, done_valid, grant_open, active};
                16'h0044: read_value = {16'd0, drop_word};
                16'h0048: read_value = {16'd0, late_word};
                16'h004C: read_value = {16'd0, drop_map};
                16'h0050: read_value = {16'd0, drop_return};
                default: begin
                  if (capture_addr >= 16'h0010 && capture_addr < 16'h0030)
                    read_value = {26'd0, credit_limit[limit_port]};
                end
              endcase
              if (capture_write) begin
                case (capture_addr)
                  16'h0004: lane_enable <= capture_wdata[7:0] & LANE_MASK;
                  16'h0008: net_base <= capture_wdata[12:0];
                  16'h000C: return_base <= capture_wdata[12:0];
                  default: begin
                    if (capture_addr >= 16'h0010 && capture_addr < 16'h0030)
                      credit_limit[limit_port] <= (capture_wdata[5:0] < 6'd16) ? 6'd16 : capture_wdata[5:0];
                  end
                endcase
              end
            end
            rdata_hold <= capture_write ? 32'd0 : read_value;
            access_done = 1'b1;
          end
        end
        CORE_MAP_READ: begin
          rdata_hold <= capture_addr[2] ? map_rdata[map_lane][63:32] : map_rdata[map_lane][31:0];
          access_done = 1'b1;
        end
        CORE_ACK: begin
          if (!req_sync_second) begin
            core_ack <= 1'b0;
            core_state_next = CORE_IDLE;
          end
        end
        default: core_state_next = CORE_IDLE;
      endcase
      if (access_done) begin
        core_ack <= 1'b1;
        core_state_next = CORE_ACK;
      end
      core_state <= core_state_next;
      core_busy <= core_state_next != CORE_IDLE;

      // STATUS COUNTERS
      // The word counts take one more register than the others, because the queue registers its pulses.
      drop_word_pulse <= 2'(drop_word_increment);
      late_word_pulse <= 2'(late_word_increment);
      drop_word_add <= drop_word_pulse;
      late_word_add <= late_word_pulse;
      drop_map_add <= 4'(drop_map_increment);
      drop_return_add <= 5'(drop_return_increment);
      drop_word <= add_saturating(drop_word, int'(drop_word_add));
      late_word <= add_saturating(late_word, int'(late_word_add));
      drop_map <= add_saturating(drop_map, int'(drop_map_add));
      drop_return <= add_saturating(drop_return, int'(drop_return_add));

      // DONE AND IDLE
      nothing_due = 1'b1;
      for (int port_index = 0; port_index < 2; port_index++) begin
        if (head[port_index].valid && at_or_before(head[port_index].delta, granted)) nothing_due = 1'b0;
        if (skid[port_index].valid && at_or_before(skid[port_index].delta, granted)) nothing_due = 1'b0;
      end
      for (int lane_index = 0; lane_index < LANES; lane_index++)
        if (fifo_count[lane_index][granted[1:0]] != 0 || region_count[lane_index][granted[1:0]] != 0)
          nothing_due = 1'b0;
      if (refill_valid && refill_bucket == granted[1:0]) nothing_due = 1'b0;
      expander_empty = 1'b1;
      for (int lane_index = 0; lane_index < LANES; lane_index++)
        if (pop_valid[lane_index] || read_valid[lane_index] || mask_count[lane_index] != 0 || group_valid[lane_index])
          expander_empty = 1'b0;
      for (int port_index = 0; port_index < PORTS; port_index++)
        if (out_valid[port_index] != '0) expander_empty = 1'b0;
      if (!done_handshake && grant_open && !done_valid && sent_q && !grant_fresh && nothing_due && expander_empty)
        done_valid <= 1'b1;
      else if (done_handshake)
        done_valid <= 1'b0;

      idle_next = active && expander_empty;
      for (int port_index = 0; port_index < 2; port_index++) begin
        if (due_for_idle(head[port_index]) || due_for_idle(skid[port_index])) idle_next = 1'b0;
        if (word_out[port_index].valid) idle_next = 1'b0;
      end
      for (int step = 0; step < BUCKETS; step++) begin
        bucket = base[1:0] + 2'(step);
        if (bucket_occupied[bucket] && (!have_base || at_or_before(base + 16'(step), granted))) idle_next = 1'b0;
      end
      for (int port_index = 0; port_index < PORTS; port_index++)
        if (inbound_count[port_index] != 0) idle_next = 1'b0;
      for (int lane_index = 0; lane_index < LANES; lane_index++)
        if (in_stage[lane_index].valid || merge_stage[lane_index].valid || run_valid[lane_index]
            || egress_count[lane_index] != 0)
          idle_next = 1'b0;
      idle_q <= idle_next;
    end
  end

  // REGISTER CLOCK

  always @(posedge reg_clk) begin
    reg_sync_first <= reg_rst_n;
    reg_sync_second <= reg_sync_first;

    if (reg_reset) begin
      front_state <= FRONT_IDLE;
      request_out <= 1'b0;
      reg_ack_q <= 1'b0;
      ack_sync_first <= 1'b0;
      ack_sync_second <= 1'b0;
      busy_sync_first <= 1'b1;
      busy_sync_second <= 1'b1;
    end else begin
      ack_sync_first <= core_ack;
      ack_sync_second <= ack_sync_first;
      busy_sync_first <= core_busy;
      busy_sync_second <= busy_sync_first;
      case (front_state)
        FRONT_IDLE: begin
          if (reg_req && !busy_sync_second) begin
            held_addr <= reg_addr;
            held_wdata <= reg_wdata;
            held_write <= reg_write;
            request_out <= 1'b1;
            front_state <= FRONT_WAIT;
          end
        end
        FRONT_WAIT: begin
          if (ack_sync_second) begin
            reg_rdata_q <= rdata_hold;
            reg_ack_q <= 1'b1;
            front_state <= FRONT_ACKED;
          end
        end
        FRONT_ACKED: begin
          if (!reg_req) begin
            request_out <= 1'b0;
            front_state <= FRONT_DROP;
          end
        end
        FRONT_DROP: begin
          if (!ack_sync_second) begin
            reg_ack_q <= 1'b0;
            front_state <= FRONT_IDLE;
          end
        end
        default: front_state <= FRONT_IDLE;
      endcase
    end
  end

endmodule
