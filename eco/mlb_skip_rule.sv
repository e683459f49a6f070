// Stepping B port flags and skip selection, placed beside the crossbar's credit counters.
module mlb_skip_rule #(
  parameter int LANES = 5,
  parameter int PORTS = 8
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic [PORTS-1:0][6:0] outstanding_n,
  input  logic [PORTS-1:0][5:0] credit_limit_n,
  input  logic [3:0]            threshold_next,
  input  logic [3:0]            threshold_n,
  input  logic [LANES-1:0][2:0] group_port_n,
  input  logic [LANES-1:0]      group_valid_n,
  input  logic                  blocked,

  output logic [LANES-1:0]      skip
);

  // The base flops have inverted outputs alone.
  logic [PORTS-1:0][6:0] outstanding;
  logic [PORTS-1:0][5:0] credit_limit;
  logic [LANES-1:0][2:0] group_port;
  logic [LANES-1:0]      group_valid;
  logic [3:0]            threshold;

  assign outstanding = ~outstanding_n;
  assign credit_limit = ~credit_limit_n;
  assign group_port = ~group_port_n;
  assign group_valid = ~group_valid_n;
  assign threshold = ~threshold_n;

  // PORT FLAGS
  // A port is short in the next cycle when its free credit of this cycle is
  // below the next threshold.
  logic [PORTS-1:0][6:0] free;
  logic [PORTS-1:0]      port_short_next;
  logic [PORTS-1:0]      port_short;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      if (outstanding[p] > {1'b0, credit_limit[p]}) begin
        free[p] = 7'd0;
      end else begin
        free[p] = {1'b0, credit_limit[p]} - outstanding[p];
      end
      port_short_next[p] = free[p] < 7'(threshold_next);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_short <= '0;
    end else begin
      port_short <= port_short_next;
    end
  end

  // SKIP
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      skip[l] = (threshold == 4'd0) ? blocked : group_valid[l] && port_short[group_port[l]];
    end
  end

endmodule
