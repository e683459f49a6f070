`timescale 1ns / 1ps

module xprop_tb;

  localparam real CORE_PERIOD_NS = 0.9;
  localparam real REG_PERIOD_NS = 8.0;
  localparam int RESET_REG_CYCLES = 8;     // about 71 core cycles
  localparam int RUN_CORE_CYCLES = 400;    // past the 128-cycle sweep
  localparam int SIGNALS = 24;

  // CLOCKS
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(REG_PERIOD_NS / 2) reg_clk = ~reg_clk;

  // PORTS
  // Every input starts at a known level and only the resets, the sequencer
  // handshake and one register read move.
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic seq_grant_valid = 1'b0;
  logic seq_sent = 1'b0;

  wire word_in0_ready, word_in1_ready, word_out0_valid, word_out1_valid;
  wire [3:0] gate_out_valid [8];
  wire [7:0] gate_in_credit;
  wire seq_grant_ready, seq_done_valid, seq_idle, reg_ack;

  mlb dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .reg_clk(reg_clk), .reg_rst_n(reg_rst_n),
    .scan_en(1'b0), .scan_in('0), .scan_out(),
    .word_in0_valid(1'b0), .word_in0_ready(word_in0_ready), .word_in0_net('0), .word_in0_value('0), .word_in0_delta('0),
    .word_in1_valid(1'b0), .word_in1_ready(word_in1_ready), .word_in1_net('0), .word_in1_value('0), .word_in1_delta('0),
    .word_out0_valid(word_out0_valid), .word_out0_ready(1'b1), .word_out0_net(), .word_out0_value(), .word_out0_delta(),
    .word_out1_valid(word_out1_valid), .word_out1_ready(1'b1), .word_out1_net(), .word_out1_value(), .word_out1_delta(),
    .gate_out0_valid(gate_out_valid[0]), .gate_out0_event(), .gate_out0_credit('0),
    .gate_out1_valid(gate_out_valid[1]), .gate_out1_event(), .gate_out1_credit('0),
    .gate_out2_valid(gate_out_valid[2]), .gate_out2_event(), .gate_out2_credit('0),
    .gate_out3_valid(gate_out_valid[3]), .gate_out3_event(), .gate_out3_credit('0),
    .gate_out4_valid(gate_out_valid[4]), .gate_out4_event(), .gate_out4_credit('0),
    .gate_out5_valid(gate_out_valid[5]), .gate_out5_event(), .gate_out5_credit('0),
    .gate_out6_valid(gate_out_valid[6]), .gate_out6_event(), .gate_out6_credit('0),
    .gate_out7_valid(gate_out_valid[7]), .gate_out7_event(), .gate_out7_credit('0),
    .gate_in0_valid(1'b0), .gate_in0_event('0), .gate_in0_credit(gate_in_credit[0]),
    .gate_in1_valid(1'b0), .gate_in1_event('0), .gate_in1_credit(gate_in_credit[1]),
    .gate_in2_valid(1'b0), .gate_in2_event('0), .gate_in2_credit(gate_in_credit[2]),
    .gate_in3_valid(1'b0), .gate_in3_event('0), .gate_in3_credit(gate_in_credit[3]),
    .gate_in4_valid(1'b0), .gate_in4_event('0), .gate_in4_credit(gate_in_credit[4]),
    .gate_in5_valid(1'b0), .gate_in5_event('0), .gate_in5_credit(gate_in_credit[5]),
    .gate_in6_valid(1'b0), .gate_in6_event('0), .gate_in6_credit(gate_in_credit[6]),
    .gate_in7_valid(1'b0), .gate_in7_event('0), .gate_in7_credit(gate_in_credit[7]),
    .reg_req(reg_req), .reg_write(1'b0), .reg_addr(16'h0004), .reg_wdata('0), .reg_ack(reg_ack), .reg_rdata(),
    .seq_grant_valid(seq_grant_valid), .seq_grant_delta('0), .seq_grant_ready(seq_grant_ready),
    .seq_done_valid(seq_done_valid), .seq_done_delta(), .seq_done_ready(1'b1),
    .seq_sent(seq_sent), .seq_idle(seq_idle)
  );

  // WATCHED OUTPUTS
  logic [SIGNALS-1:0] watched;
  string names [SIGNALS];
  int unknown_cycles [SIGNALS];
  int first_unknown [SIGNALS];
  int checked_cycles [SIGNALS];

  always_comb begin
    watched[0] = word_in0_ready;
    watched[1] = word_in1_ready;
    watched[2] = word_out0_valid;
    watched[3] = word_out1_valid;
    for (int p = 0; p < 8; p++) begin
      watched[4 + p] = ^gate_out_valid[p];      // X or Z on any of the four bits
      watched[12 + p] = gate_in_credit[p];
    end
    watched[20] = seq_grant_ready;
    watched[21] = seq_done_valid;
    watched[22] = seq_idle;
    watched[23] = reg_ack;
  end

  initial begin
    names[0] = "word_in0_ready";
    names[1] = "word_in1_ready";
    names[2] = "word_out0_valid";
    names[3] = "word_out1_valid";
    for (int p = 0; p < 8; p++) begin
      names[4 + p] = $sformatf("gate_out%0d_valid", p);
      names[12 + p] = $sformatf("gate_in%0d_credit", p);
    end
    names[20] = "seq_grant_ready";
    names[21] = "seq_done_valid";
    names[22] = "seq_idle";
    names[23] = "reg_ack";
    for (int i = 0; i < SIGNALS; i++) begin
      unknown_cycles[i] = 0;
      checked_cycles[i] = 0;
      first_unknown[i] = -1;
    end
  end

  // SAMPLING
  // Core outputs are sampled mid-cycle on core_clk and reg_ack on reg_clk,
  // from settle_cycles of their own clock after their reset pin rises.
  int settle_cycles = 4;
  int core_cycle = -1;                     // core_clk cycles since core_rst_n rose
  int reg_cycle = -1;
  bit running = 1'b1;

  always @(negedge core_clk) begin
    if (core_cycle >= 0)
      core_cycle++;
    if (running && core_cycle >= settle_cycles)
      for (int i = 0; i < SIGNALS - 1; i++) begin
        checked_cycles[i]++;
        if ($isunknown(watched[i])) begin
          if (unknown_cycles[i] == 0)
            first_unknown[i] = core_cycle;
          unknown_cycles[i]++;
        end
      end
  end

  always @(negedge reg_clk) begin
    if (reg_cycle >= 0)
      reg_cycle++;
    if (running && reg_cycle >= settle_cycles) begin
      checked_cycles[SIGNALS-1]++;
      if ($isunknown(reg_ack)) begin
        if (unknown_cycles[SIGNALS-1] == 0)
          first_unknown[SIGNALS-1] = reg_cycle;
        unknown_cycles[SIGNALS-1]++;
      end
    end
  end

  // STIMULUS
  // Both resets are held for RESET_REG_CYCLES of reg_clk from the all-X start.
  initial begin
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    repeat (RESET_REG_CYCLES) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_cycle = 0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_cycle = 0;
  end

  // One grant once the sweep has ended, then done with seq_sent.
  int grant_cycle = -1;
  int done_cycle = -1;
  int ack_cycle = -1;

  initial begin
    wait (core_cycle >= 0);
    while (seq_grant_ready !== 1'b1 && core_cycle < RUN_CORE_CYCLES / 2)
      @(negedge core_clk);
    if (seq_grant_ready === 1'b1) begin
      grant_cycle = core_cycle;
      seq_grant_valid = 1'b1;
      @(negedge core_clk);
      seq_grant_valid = 1'b0;
      repeat (4) @(negedge core_clk);
      seq_sent = 1'b1;
      while (seq_done_valid !== 1'b1 && core_cycle < RUN_CORE_CYCLES - 10)
        @(negedge core_clk);
      if (seq_done_valid === 1'b1)
        done_cycle = core_cycle;
    end
  end

  // A four-phase read of the lane count, which the core side takes only
  // after the sweep.
  initial begin
    wait (reg_cycle >= 0);
    repeat (2) @(negedge reg_clk);
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && core_cycle < RUN_CORE_CYCLES - 20)
      @(negedge reg_clk);
    if (reg_ack === 1'b1)
      ack_cycle = core_cycle;
    reg_req = 1'b0;
  end

  // REPORT
  initial begin
    int passed;
    int failed;
    wait (core_cycle >= 0);
    wait (core_cycle == RUN_CORE_CYCLES);
    running = 1'b0;
    passed = 0;
    failed = 0;
    for (int i = 0; i < SIGNALS; i++) begin
      if (checked_cycles[i] > 0 && unknown_cycles[i] == 0) begin
        passed++;
        $display("PASS %s: known in %0d cycles", names[i], checked_cycles[i]);
      end else if (checked_cycles[i] == 0) begin
        failed++;
        $display("FAIL %s: never sampled", names[i]);
      end else begin
        failed++;
        $display("FAIL %s: unknown in %0d of %0d cycles, first in cycle %0d after reset",
                 names[i], unknown_cycles[i], checked_cycles[i], first_unknown[i]);
      end
    end
    if (grant_cycle >= 0 && done_cycle >= 0) begin
      passed++;
      $display("PASS sequencer: grant in core cycle %0d, done in cycle %0d", grant_cycle, done_cycle);
    end else begin
      failed++;
      $display("FAIL sequencer: grant in core cycle %0d, done in cycle %0d (-1 is none)", grant_cycle, done_cycle);
    end
    if (ack_cycle >= 0) begin
      passed++;
      $display("PASS register read: acknowledged in core cycle %0d", ack_cycle);
    end else begin
      failed++;
      $display("FAIL register read: never acknowledged");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
