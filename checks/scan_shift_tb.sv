`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;
  localparam int EXTRA_CYCLES = 96;   // bits checked at each chain's scan_out
  localparam int LEADING_ZEROS = 40;
  localparam int MAX_LENGTH = 4096;

  // CLOCKS AND PORTS
  logic clock = 1'b0;
  always #(PERIOD_NS / 2) clock = ~clock;

  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  mlb dut (
    .core_clk(clock), .core_rst_n(1'b1), .reg_clk(clock), .reg_rst_n(1'b1),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .word_in0_valid(1'b0), .word_in0_ready(), .word_in0_net('0), .word_in0_value('0), .word_in0_delta('0),
    .word_in1_valid(1'b0), .word_in1_ready(), .word_in1_net('0), .word_in1_value('0), .word_in1_delta('0),
    .word_out0_valid(), .word_out0_ready(1'b0), .word_out0_net(), .word_out0_value(), .word_out0_delta(),
    .word_out1_valid(), .word_out1_ready(1'b0), .word_out1_net(), .word_out1_value(), .word_out1_delta(),
    .gate_out0_valid(), .gate_out0_event(), .gate_out0_credit('0),
    .gate_out1_valid(), .gate_out1_event(), .gate_out1_credit('0),
    .gate_out2_valid(), .gate_out2_event(), .gate_out2_credit('0),
    .gate_out3_valid(), .gate_out3_event(), .gate_out3_credit('0),
    .gate_out4_valid(), .gate_out4_event(), .gate_out4_credit('0),
    .gate_out5_valid(), .gate_out5_event(), .gate_out5_credit('0),
    .gate_out6_valid(), .gate_out6_event(), .gate_out6_credit('0),
    .gate_out7_valid(), .gate_out7_event(), .gate_out7_credit('0),
    .gate_in0_valid(1'b0), .gate_in0_event('0), .gate_in0_credit(),
    .gate_in1_valid(1'b0), .gate_in1_event('0), .gate_in1_credit(),
    .gate_in2_valid(1'b0), .gate_in2_event('0), .gate_in2_credit(),
    .gate_in3_valid(1'b0), .gate_in3_event('0), .gate_in3_credit(),
    .gate_in4_valid(1'b0), .gate_in4_event('0), .gate_in4_credit(),
    .gate_in5_valid(1'b0), .gate_in5_event('0), .gate_in5_credit(),
    .gate_in6_valid(1'b0), .gate_in6_event('0), .gate_in6_credit(),
    .gate_in7_valid(1'b0), .gate_in7_event('0), .gate_in7_credit(),
    .reg_req(1'b0), .reg_write(1'b0), .reg_addr('0), .reg_wdata('0), .reg_ack(), .reg_rdata(),
    .seq_grant_valid(1'b0), .seq_grant_delta('0), .seq_grant_ready(),
    .seq_done_valid(), .seq_done_delta(), .seq_done_ready(1'b0),
    .seq_sent(1'b0), .seq_idle()
  );

  // CHAINS
  // Each chain comes as +chainK=IN,OUT,LENGTH (port indices and flop count).
  int chain_count;
  int in_port [CHAINS];
  int out_port [CHAINS];
  int length [CHAINS];
  int cycles;

  // Every chain gets zeros, a single one at a position of its own and then a
  // pseudo-random tail, so that a swapped or shortened chain cannot match.
  bit pattern [CHAINS][MAX_LENGTH + EXTRA_CYCLES];

  function automatic void make_pattern(int chain);
    bit [31:0] lfsr;
    lfsr = 32'h1 + chain * 32'h9e37;
    for (int i = 0; i < cycles; i++) begin
      if (i < LEADING_ZEROS)
        pattern[chain][i] = (i == 8 + chain);
      else begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain][i] = lfsr[0];
      end
    end
  endfunction

  // SHIFT AND COMPARE
  int errors [CHAINS];
  int first_error [CHAINS];
  int checked [CHAINS];

  initial begin
    string text;
    int longest;
    int passed;
    int failed;

    if (!$value$plusargs("chains=%d", chain_count) || chain_count < 1 || chain_count > CHAINS) begin
      $display("FAIL chains: no chain list given");
      $display("0 passed, 1 failed");
      $finish;
    end
    for (int k = 0; k < chain_count; k++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%s", k), text)
          || $sscanf(text, "%d,%d,%d", in_port[k], out_port[k], length[k]) != 3
          || length[k] < 1 || length[k] > MAX_LENGTH) begin
        $display("FAIL chain%0d: no usable +chain%0d argument", k, k);
        $display("0 passed, 1 failed");
        $finish;
      end
      if (k == 0 || length[k] > longest)
        longest = length[k];
    end
    cycles = longest + EXTRA_CYCLES;
    passed = 0;
    failed = 0;
    for (int k = 0; k < chain_count; k++) begin
      make_pattern(k);
      errors[k] = 0;
      checked[k] = 0;
      first_error[k] = -1;
    end

    // After n rising edges a chain of L inverting flops shows pattern[n - L],
    // complemented when L is odd.
    for (int n = 0; n <= cycles; n++) begin
      if (n > 0)
        @(negedge clock);
      for (int k = 0; k < chain_count; k++) begin
        if (n >= length[k]) begin
          logic expected;
          expected = pattern[k][n - length[k]] ^ length[k][0];
          checked[k]++;
          if (scan_out[out_port[k]] !== expected) begin
            if (errors[k] == 0)
              first_error[k] = n - length[k];
            errors[k]++;
          end
        end
      end
      if (n < cycles)
        for (int k = 0; k < chain_count; k++)
          scan_in[in_port[k]] = pattern[k][n];
    end

    // REPORT
    for (int k = 0; k < chain_count; k++) begin
      if (errors[k] == 0) begin
        passed++;
        $display("PASS chain%0d: scan_in[%0d] to scan_out[%0d], %0d flops, %0d bits checked",
                 k, in_port[k], out_port[k], length[k], checked[k]);
      end else begin
        failed++;
        $display("FAIL chain%0d: scan_in[%0d] to scan_out[%0d], %0d flops, %0d of %0d bits wrong, first at bit %0d",
                 k, in_port[k], out_port[k], length[k], errors[k], checked[k], first_error[k]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
