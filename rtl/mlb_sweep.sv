// Memory sweep after a core reset, the active flag and the initial inbound credits.
module mlb_sweep (
  input  logic       clk,
  input  logic       reset,
  input  logic       have_base_next,
  output logic       sweep_active,
  output logic [6:0] sweep_address,
  output logic       active,
  output logic       active_next,
  output logic       initial_credit
);

  logic [2:0] credits_left;

  // SWEEP
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
      active <= 1'b0;
    end else begin
      if (sweep_active) begin
        sweep_address <= sweep_address + 7'd1;
      end
      if (sweep_active && sweep_address == 7'd127) begin
        sweep_active <= 1'b0;
      end
      active <= active_next;
    end
  end

  assign active_next = !reset && (active || (sweep_active && sweep_address == 7'd127));

  // INITIAL CREDITS
  // The pulse leads the credit output flops by one cycle. It waits for the first grant as well as the
  // sweep, so no return can arrive before the granted delta is known.
  always_ff @(posedge clk) begin
    if (reset) begin
      credits_left <= 3'd4;
    end else if (initial_credit) begin
      credits_left <= credits_left - 3'd1;
    end
  end

  assign initial_credit = active_next && have_base_next && credits_left != 3'd0;

endmodule
