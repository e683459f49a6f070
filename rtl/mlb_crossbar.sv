// Lane groups onto the eight credit-based gate-side output ports.
module mlb_crossbar #(
  parameter int LANES = mlb_pkg::LANES
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       active,
  input  logic [LANES-1:0]           group_valid,
  input  logic [LANES-1:0][23:0]     group_base,
  input  logic [LANES-1:0][3:0][5:0] group_index,
  input  logic [LANES-1:0][3:0]      group_value,
  input  logic [LANES-1:0][3:0]      group_slot_valid,
  input  logic [LANES-1:0][2:0]      group_port,
  output logic [LANES-1:0]           group_grant,
  input  logic [7:0][5:0]            credit_limit,
  input  logic [7:0][2:0]            gate_out_credit,
  output logic [7:0][3:0]            gate_out_valid,
  output logic [7:0][99:0]           gate_out_event,
  output logic                       blocked,
  output logic [7:0][6:0]            port_free,
  output logic [LANES-1:0][2:0]      lane_port,
  output logic                       ports_empty
);

  localparam int PORTS = mlb_pkg::PORTS;

  // CREDIT
  logic [PORTS-1:0][2:0] credit_returned;
  logic [PORTS-1:0][6:0] outstanding;
  logic [PORTS-1:0][6:0] free;
  logic [PORTS-1:0][3:0] covers;

  always_ff @(posedge clk) begin
    if (reset || !active)
      credit_returned <= '0;
    else
      credit_returned <= gate_out_credit;
  end

  // A limit lowered below the outstanding count leaves no free credit. Bit d - 1 of covers is
  // set when d events fit.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      if (outstanding[p] > {1'b0, credit_limit[p]})
        free[p] = 7'd0;
      else
        free[p] = {1'b0, credit_limit[p]} - outstanding[p];
      for (int d = 0; d < 4; d++)
        covers[p][d] = free[p] > 7'(d);
    end
  end

  // REQUESTS
  // Slot valid bits are contiguous from slot 0, so a group fits when every valid slot is covered.
  logic [PORTS-1:0][LANES-1:0] request;
  logic [PORTS-1:0][LANES-1:0] short_of_credit;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int l = 0; l < LANES; l++) begin
        request[p][l] = group_valid[l] && group_port[l] == 3'(p) && (group_slot_valid[l] & ~covers[p]) == 4'd0;
        short_of_credit[p][l] = group_valid[l] && group_port[l] == 3'(p) && (group_slot_valid[l] & ~covers[p]) != 4'd0;
      end
    end
  end

  // ROUND-ROBIN GRANT
  logic [PORTS-1:0][LANES-1:0] after_last;
  logic [PORTS-1:0][LANES-1:0] upper_request;
  logic [PORTS-1:0][LANES-1:0] grant;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      upper_request[p] = request[p] & after_last[p];
      if (upper_request[p] != '0)
        grant[p] = upper_request[p] & (~upper_request[p] + 1'b1);
      else
        grant[p] = request[p] & (~request[p] + 1'b1);
    end
  end

  always_comb begin
    group_grant = '0;
    for (int p = 0; p < PORTS; p++)
      group_grant = group_grant | grant[p];
  end

  logic [PORTS-1:0][LANES-1:0] after_grant;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      after_grant[p][0] = 1'b0;
      for (int l = 1; l < LANES; l++)
        after_grant[p][l] = after_grant[p][l - 1] || grant[p][l - 1];
    end
  end

  // reset leaves lane 0 first in every port
  always_ff @(posedge clk) begin
    if (reset)
      after_last <= '0;
    else begin
      for (int p = 0; p < PORTS; p++) begin
        if (grant[p] != '0)
          after_last[p] <= after_grant[p];
      end
    end
  end

  // GATE NET ADDITION
  // Each lane's low sums and its incremented upper base are formed while the grant settles,
  // and the port multiplexer then picks the upper half by the carry of the low sum.
  logic [LANES-1:0][3:0][6:0] low_sum;
  logic [LANES-1:0][17:0]     upper_base;
  logic [LANES-1:0][17:0]     upper_base_next;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int j = 0; j < 4; j++)
        low_sum[l][j] = {1'b0, group_base[l][5:0]} + {1'b0, group_index[l][j]};
      upper_base[l] = group_base[l][23:6];
      upper_base_next[l] = group_base[l][23:6] + 18'd1;
    end
  end

  // PORT MULTIPLEXER
  // The grant is one-hot or empty, so a port without a grant selects all zeros.
  logic [PORTS-1:0][3:0][6:0] chosen_low;
  logic [PORTS-1:0][17:0]     chosen_upper;
  logic [PORTS-1:0][17:0]     chosen_upper_next;
  logic [PORTS-1:0][3:0]      chosen_value;
  logic [PORTS-1:0][3:0]      chosen_valid;
  logic [PORTS-1:0][99:0]     port_event;
  logic [PORTS-1:0][4:0]      granted_size;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      chosen_low[p] = '0;
      chosen_upper[p] = '0;
      chosen_upper_next[p] = '0;
      chosen_value[p] = '0;
      chosen_valid[p] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (grant[p][l]) begin
          chosen_low[p] = chosen_low[p] | low_sum[l];
          chosen_upper[p] = chosen_upper[p] | upper_base[l];
          chosen_upper_next[p] = chosen_upper_next[p] | upper_base_next[l];
          chosen_value[p] = chosen_value[p] | group_value[l];
          chosen_valid[p] = chosen_valid[p] | group_slot_valid[l];
        end
      end
      for (int j = 0; j < 4; j++) begin
        port_event[p][25 * j + 24] = chosen_value[p][j];
        port_event[p][25 * j + 6 +: 18] = chosen_low[p][j][6] ? chosen_upper_next[p] : chosen_upper[p];
        port_event[p][25 * j +: 6] = chosen_low[p][j][5:0];
      end
      granted_size[p][0] = !chosen_valid[p][0];
      for (int c = 1; c < 4; c++)
        granted_size[p][c] = chosen_valid[p][c - 1] && !chosen_valid[p][c];
      granted_size[p][4] = chosen_valid[p][3];
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (reset)
      gate_out_valid <= '0;
    else
      gate_out_valid <= chosen_valid;
  end

  always_ff @(posedge clk) begin
    gate_out_event <= port_event;
  end

  assign ports_empty = gate_out_valid == '0;

  // OUTSTANDING EVENTS
  // The counter and the free credit are formed for each group size ahead of the grant, which
  // then only selects one of them. Credits beyond the outstanding count are dropped so that a
  // misbehaving array cannot wrap the counter.
  logic [PORTS-1:0][6:0] outstanding_next;
  logic [PORTS-1:0][6:0] free_next;
  logic [6:0]            outstanding_sum;
  logic [6:0]            after_count;
  logic [6:0]            free_after;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      outstanding_next[p] = 7'd0;
      free_next[p] = 7'd0;
      for (int c = 0; c <= 4; c++) begin
        outstanding_sum = outstanding[p] + 7'(c);
        if (outstanding_sum < 7'(credit_returned[p]))
          after_count = 7'd0;
        else
          after_count = outstanding_sum - 7'(credit_returned[p]);
        if (after_count > {1'b0, credit_limit[p]})
          free_after = 7'd0;
        else
          free_after = {1'b0, credit_limit[p]} - after_count;
        if (granted_size[p][c]) begin
          outstanding_next[p] = outstanding_next[p] | after_count;
          free_next[p] = free_next[p] | free_after;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      outstanding <= '0;
    else
      outstanding <= outstanding_next;
  end

  // STEPPING B STATE
  always_ff @(posedge clk) begin
    if (reset)
      port_free <= '0;
    else
      port_free <= free_next;
  end

  always_ff @(posedge clk) begin
    if (reset)
      blocked <= 1'b0;
    else
      blocked <= short_of_credit != '0;
  end

  // The group register already holds the lane's port, so no copy is kept.
  assign lane_port = group_port;

endmodule
