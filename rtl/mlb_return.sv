// Gate-side inbound buffers and return steering toward the lane reassemblers.
module mlb_return #(
  parameter int LANES = 8,
  parameter int PORTS = 8,
  parameter int INBOUND_DEPTH = 4
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         active,
  input  logic                         initial_credit,

  input  logic [PORTS-1:0]             gate_in_valid,
  input  logic [PORTS-1:0][24:0]       gate_in_event,
  output logic [PORTS-1:0]             gate_in_credit,

  output logic [LANES-1:0]             ret_valid,
  output logic [LANES-1:0][6:0]        ret_slot,
  output logic [LANES-1:0][5:0]        ret_index,
  output logic [LANES-1:0]             ret_value,
  output logic [LANES-1:0][1:0]        ret_delta2,
  input  logic [LANES-1:0]             ret_ready,

  output logic [LANES-1:0]             return_lane_busy,
  output logic                         inbound_empty,
  output logic [PORTS-1:0][1:0]        count_drop_return
);

  localparam int POINTER_WIDTH = $clog2(INBOUND_DEPTH);
  localparam int PORT_WIDTH = $clog2(PORTS);

  // BUFFER STATE
  logic [PORTS-1:0][INBOUND_DEPTH-1:0][24:0] entry;
  logic [PORTS-1:0][INBOUND_DEPTH-1:0]       entry_valid;
  logic [PORTS-1:0][POINTER_WIDTH-1:0]       write_pointer;
  logic [PORTS-1:0][POINTER_WIDTH-1:0]       read_pointer;

  logic [PORTS-1:0]             write_enable;
  logic [PORTS-1:0]             overflow;
  logic [PORTS-1:0]             overflow_q;
  logic [PORTS-1:0][24:0]       head;
  logic [PORTS-1:0]             head_valid;
  logic [PORTS-1:0][3:0]        head_lane;
  logic [PORTS-1:0]             head_bad;
  logic [PORTS-1:0]             head_leaves;

  // STEERING STATE
  logic [LANES-1:0][PORT_WIDTH-1:0] last_port;
  logic [LANES-1:0][PORTS-1:0]      request;
  logic [LANES-1:0][PORTS-1:0]      grant;
  logic [LANES-1:0][PORT_WIDTH-1:0] grant_port;

  // CREDIT STATE
  logic [PORTS-1:0]       credit_q;
  logic [PORTS-1:0][2:0]  credit_owed;
  logic [PORTS-1:0][2:0]  credit_total;

  // BUFFER WRITE
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      write_enable[p] = active && gate_in_valid[p] && !entry_valid[p][write_pointer[p]];
      overflow[p] = active && gate_in_valid[p] && entry_valid[p][write_pointer[p]];
    end
  end

  // Entry flops take the pins directly, so the 585 ps input budget sees only the enable.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      for (int e = 0; e < INBOUND_DEPTH; e++) begin
        if (write_enable[p] && write_pointer[p] == POINTER_WIDTH'(e)) begin
          entry[p][e] <= gate_in_event[p];
        end
      end
    end
  end

  // HEAD DECODE
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      head[p] = entry[p][read_pointer[p]];
      head_valid[p] = entry_valid[p][read_pointer[p]];
      head_lane[p] = head[p][16:13];
      head_bad[p] = (head_lane[p] >= 4'(LANES)) || (head[p][23:19] != 5'd0);
    end
  end

  // ROUND-ROBIN STEERING
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [PORTS-1:0] upper;
      logic [PORTS-1:0] candidates;
      logic             found;
      for (int p = 0; p < PORTS; p++) begin
        request[lane][p] = ret_ready[lane] && head_valid[p] && !head_bad[p] && head_lane[p] == 4'(lane);
        upper[p] = PORT_WIDTH'(p) > last_port[lane];
      end
      candidates = request[lane] & upper;
      if (candidates == '0) begin
        candidates = request[lane];
      end
      grant[lane] = '0;
      grant_port[lane] = '0;
      found = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        if (candidates[p] && !found) begin
          grant[lane][p] = 1'b1;
          grant_port[lane] = PORT_WIDTH'(p);
          found = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int lane = 0; lane < LANES; lane++) begin
        last_port[lane] <= PORT_WIDTH'(PORTS - 1);
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (grant[lane] != '0) begin
          last_port[lane] <= grant_port[lane];
        end
      end
    end
  end

  // LANE OUTPUTS
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [24:0] picked;
      picked = '0;
      for (int p = 0; p < PORTS; p++) begin
        picked = picked | ({25{grant[lane][p]}} & head[p]);
      end
      ret_valid[lane] = grant[lane] != '0;
      ret_value[lane] = picked[24];
      ret_delta2[lane] = picked[18:17];
      ret_slot[lane] = picked[12:6];
      ret_index[lane] = picked[5:0];
    end
  end

  // BUFFER READ
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      head_leaves[p] = head_valid[p] && head_bad[p];
      for (int lane = 0; lane < LANES; lane++) begin
        head_leaves[p] = head_leaves[p] || grant[lane][p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (write_enable[p]) begin
          entry_valid[p][write_pointer[p]] <= 1'b1;
          write_pointer[p] <= write_pointer[p] + 1'b1;
        end
        if (head_leaves[p]) begin
          entry_valid[p][read_pointer[p]] <= 1'b0;
          read_pointer[p] <= read_pointer[p] + 1'b1;
        end
      end
    end
  end

  // DROP COUNT
  // An overflow is counted one cycle late, so that no logic follows the input pins.
  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_q <= '0;
    end else begin
      overflow_q <= overflow;
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      count_drop_return[p] = 2'(head_valid[p] && head_bad[p]) + 2'(overflow_q[p]);
    end
  end

  // CREDITS
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      credit_total[p] = credit_owed[p] + 3'(initial_credit) + 3'(head_leaves[p]);
    end
  end

  // A credit owed in a cycle that already sends one waits for the next cycle. This only happens when an
  // initial credit meets a departing head, so the count stays below eight.
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q <= '0;
      credit_owed <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        credit_q[p] <= credit_total[p] != 3'd0;
        credit_owed[p] <= (credit_total[p] != 3'd0) ? credit_total[p] - 3'd1 : 3'd0;
      end
    end
  end

  assign gate_in_credit = credit_q;

  // OCCUPANCY FLAGS
  always_comb begin
    return_lane_busy = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int e = 0; e < INBOUND_DEPTH; e++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (entry_valid[p][e] && entry[p][e][16:13] == 4'(lane)) begin
            return_lane_busy[lane] = 1'b1;
          end
        end
      end
    end
  end

  assign inbound_empty = entry_valid == '0;

endmodule
