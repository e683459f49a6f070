package mlb_clock_gate_count;

  int unsigned edges [8];

endpackage

// Bound to every clock gate cell, so that it finds the gate in the RTL and in a flat netlist alike.
module mlb_clock_gate_probe (
  input logic GCLK
);

  int lane;

  initial begin
    string path;
    path = $sformatf("%m");
    lane = -1;
    for (int i = 0; i + 6 < path.len(); i++)
      if (path.substr(i, i + 4) == "lane[" && path[i + 5] >= "0" && path[i + 5] <= "7")
        lane = path[i + 5] - "0";
  end

  always @(posedge GCLK)
    if (lane >= 0)
      mlb_clock_gate_count::edges[lane]++;

endmodule

module mlb_clock_gate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = mlb_pkg::LANES;
  localparam int PORTS = 8;
  localparam int BUCKETS = 4;

  bind ICGx1_ASAP7_75t_L mlb_clock_gate_probe probe (.GCLK(GCLK));

  // PORTS
  logic        core_clk;
  logic        core_rst_n;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        word_in0_valid;
  logic        word_in0_ready;
  logic [23:0] word_in0_net;
  logic [63:0] word_in0_value;
  logic [15:0] word_in0_delta;
  logic        word_in1_valid;
  logic        word_in1_ready;
  logic [23:0] word_in1_net;
  logic [63:0] word_in1_value;
  logic [15:0] word_in1_delta;
  logic        word_out0_valid;
  logic        word_out0_ready;
  logic [23:0] word_out0_net;
  logic [63:0] word_out0_value;
  logic [15:0] word_out0_delta;
  logic        word_out1_valid;
  logic        word_out1_ready;
  logic [23:0] word_out1_net;
  logic [63:0] word_out1_value;
  logic [15:0] word_out1_delta;
  logic [3:0]  gate_out0_valid, gate_out1_valid, gate_out2_valid, gate_out3_valid;
  logic [3:0]  gate_out4_valid, gate_out5_valid, gate_out6_valid, gate_out7_valid;
  logic [99:0] gate_out0_event, gate_out1_event, gate_out2_event, gate_out3_event;
  logic [99:0] gate_out4_event, gate_out5_event, gate_out6_event, gate_out7_event;
  logic [2:0]  gate_out0_credit, gate_out1_credit, gate_out2_credit, gate_out3_credit;
  logic [2:0]  gate_out4_credit, gate_out5_credit, gate_out6_credit, gate_out7_credit;
  logic        gate_in0_valid, gate_in1_valid, gate_in2_valid, gate_in3_valid;
  logic        gate_in4_valid, gate_in5_valid, gate_in6_valid, gate_in7_valid;
  logic [24:0] gate_in0_event, gate_in1_event, gate_in2_event, gate_in3_event;
  logic [24:0] gate_in4_event, gate_in5_event, gate_in6_event, gate_in7_event;
  logic        gate_in0_credit, gate_in1_credit, gate_in2_credit, gate_in3_credit;
  logic        gate_in4_credit, gate_in5_credit, gate_in6_credit, gate_in7_credit;
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        seq_grant_valid;
  logic [15:0] seq_grant_delta;
  logic        seq_grant_ready;
  logic        seq_done_valid;
  logic [15:0] seq_done_delta;
  logic        seq_done_ready;
  logic        seq_sent;
  logic        seq_idle;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // DESIGN AND MODEL
  // The model's registers say which lanes hold work, and its outputs are not used.
  mlb dut (.*);

  mlb_model model (
    .core_clk, .core_rst_n, .reg_clk, .reg_rst_n,
    .word_in0_valid, .word_in0_ready (), .word_in0_net, .word_in0_value, .word_in0_delta,
    .word_in1_valid, .word_in1_ready (), .word_in1_net, .word_in1_value, .word_in1_delta,
    .word_out0_valid (), .word_out0_ready, .word_out0_net (), .word_out0_value (), .word_out0_delta (),
    .word_out1_valid (), .word_out1_ready, .word_out1_net (), .word_out1_value (), .word_out1_delta (),
    .gate_out0_valid (), .gate_out0_event (), .gate_out0_credit,
    .gate_out1_valid (), .gate_out1_event (), .gate_out1_credit,
    .gate_out2_valid (), .gate_out2_event (), .gate_out2_credit,
    .gate_out3_valid (), .gate_out3_event (), .gate_out3_credit,
    .gate_out4_valid (), .gate_out4_event (), .gate_out4_credit,
    .gate_out5_valid (), .gate_out5_event (), .gate_out5_credit,
    .gate_out6_valid (), .gate_out6_event (), .gate_out6_credit,
    .gate_out7_valid (), .gate_out7_event (), .gate_out7_credit,
    .gate_in0_valid, .gate_in0_event, .gate_in0_credit (),
    .gate_in1_valid, .gate_in1_event, .gate_in1_credit (),
    .gate_in2_valid, .gate_in2_event, .gate_in2_credit (),
    .gate_in3_valid, .gate_in3_event, .gate_in3_credit (),
    .gate_in4_valid, .gate_in4_event, .gate_in4_credit (),
    .gate_in5_valid, .gate_in5_event, .gate_in5_credit (),
    .gate_in6_valid, .gate_in6_event, .gate_in6_credit (),
    .gate_in7_valid, .gate_in7_event, .gate_in7_credit (),
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack (), .reg_rdata (),
    .seq_grant_valid, .seq_grant_delta, .seq_grant_ready (), .seq_done_valid (), .seq_done_delta (),
    .seq_done_ready, .seq_sent, .seq_idle (),
    .scan_en, .scan_in, .scan_out ()
  );

  // PORT ARRAYS
  logic [3:0] out_valid [PORTS];
  logic       in_credit [PORTS];
  logic [2:0] out_credit [PORTS];
  logic       in_valid [PORTS];
  logic [24:0] in_event [PORTS];

  assign out_valid = '{gate_out0_valid, gate_out1_valid, gate_out2_valid, gate_out3_valid,
                       gate_out4_valid, gate_out5_valid, gate_out6_valid, gate_out7_valid};
  assign in_credit = '{gate_in0_credit, gate_in1_credit, gate_in2_credit, gate_in3_credit,
                       gate_in4_credit, gate_in5_credit, gate_in6_credit, gate_in7_credit};
  assign {gate_out0_credit, gate_out1_credit, gate_out2_credit, gate_out3_credit,
          gate_out4_credit, gate_out5_credit, gate_out6_credit, gate_out7_credit}
         = {out_credit[0], out_credit[1], out_credit[2], out_credit[3],
            out_credit[4], out_credit[5], out_credit[6], out_credit[7]};
  assign {gate_in0_valid, gate_in1_valid, gate_in2_valid, gate_in3_valid,
          gate_in4_valid, gate_in5_valid, gate_in6_valid, gate_in7_valid}
         = {in_valid[0], in_valid[1], in_valid[2], in_valid[3], in_valid[4], in_valid[5], in_valid[6], in_valid[7]};
  assign {gate_in0_event, gate_in1_event, gate_in2_event, gate_in3_event,
          gate_in4_event, gate_in5_event, gate_in6_event, gate_in7_event}
         = {in_event[0], in_event[1], in_event[2], in_event[3], in_event[4], in_event[5], in_event[6], in_event[7]};

  // BENCH STATE
  typedef struct packed {
    logic [23:0] net;
    logic [63:0] value;
    logic [15:0] delta;
  } word_t;

  longint      cycle;
  bit          failed;
  word_t       words [2][$];
  bit          word_valid [2];
  logic [24:0] returns [PORTS][$];
  int          credits_owed [PORTS];
  bit          credit_hold [PORTS];
  int          return_credits [PORTS];
  bit          grant_wanted;
  logic [15:0] grant_delta;
  bit          grant_open;
  bit          grant_taken;
  logic [15:0] granted;
  bit          sent_hold;
  int          map_lane;                  // lane whose map a register access is using, or -1

  // CLOCK GATE JUDGE
  bit          judging;
  bit          due [LANES];
  string       due_reason [LANES];
  bit          due_known;
  bit          excused [LANES];
  bit          in_reset;
  int unsigned edges_before [LANES];
  int          busy_cycles [LANES];
  int          idle_cycles [LANES];
  int          excused_cycles [LANES];
  int          reset_cycles [LANES];

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("%0.3f ns (core cycle %0d): %s", $realtime, cycle, message);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Clock gating rule at the start of a cycle, read from the model's registers.
  function automatic bit lane_due(int lane, output string reason);
    reason = "";
    if (scan_en)
      reason = "scan_en";
    else if (model.core_reset)
      reason = "core reset";
    else if (!model.active)
      reason = "sweep";
    for (int b = 0; b < BUCKETS; b++)
      if (model.fifo_count[lane][b] != 0 || model.region_count[lane][b] != 0)
        reason = $sformatf("bucket %0d holds an entry", b);
    if (model.refill_valid && int'(model.refill_lane) == lane)
      reason = "refill in flight";
    if (model.pop_valid[lane])
      reason = "P valid";
    if (model.read_valid[lane])
      reason = "R valid";
    if (model.mask_count[lane] != 0)
      reason = "mask FIFO holds a word";
    if (model.group_valid[lane])
      reason = "group register valid";
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < int'(model.inbound_count[p]); k++)
        if (int'(model.inbound[p][k][16:13]) == lane)
          reason = $sformatf("inbound buffer %0d holds an event", p);
    if (model.in_stage[lane].valid)
      reason = "I valid";
    if (model.merge_stage[lane].valid)
      reason = "M valid";
    if (model.run_valid[lane])
      reason = "run open";
    return reason != "";
  endfunction

  // Cycles that the idle side does not judge. The specification lists neither a register access
  // waiting for the lane's map port nor the forward register alone as a reason to keep the clock
  // off, and the RTL folds the forward hit into its read stage.
  function automatic bit lane_excused(int lane, output string reason);
    reason = "";
    if (map_lane == lane)
      reason = "map access";
    else if (model.forward_valid[lane])
      reason = "forward register alone";
    return reason != "";
  endfunction

  // A gated edge at the end of a cycle follows the enable of that cycle.
  function automatic void judge_clock_gates();
    int unsigned ran;
    string reason;
    for (int l = 0; l < LANES; l++) begin
      ran = mlb_clock_gate_count::edges[l] - edges_before[l];
      edges_before[l] = mlb_clock_gate_count::edges[l];
      if (judging && due_known) begin
        if (ran > 1)
          fail($sformatf("lane %0d: %0d gated clock edges in one core cycle", l, ran));
        if (due[l] && ran == 0)
          fail($sformatf("lane %0d: gated clock stopped in cycle %0d while busy (%s)", l, cycle - 1, due_reason[l]));
        if (!due[l] && !excused[l] && ran != 0)
          fail($sformatf("lane %0d: gated clock ran in cycle %0d while idle", l, cycle - 1));
        if (due[l] && in_reset)
          reset_cycles[l]++;
        else if (due[l])
          busy_cycles[l]++;
        else if (excused[l])
          excused_cycles[l]++;
        else
          idle_cycles[l]++;
      end
    end
    in_reset = model.core_reset || !model.active;
    for (int l = 0; l < LANES; l++) begin
      due[l] = lane_due(l, reason);
      due_reason[l] = reason;
      excused[l] = !due[l] && lane_excused(l, reason);
    end
    due_known = 1'b1;
  endfunction

  // CORE CYCLE
  always @(negedge core_clk)
    if ($realtime > 0.0)
      core_step();

  function automatic void core_step();
    int count;
    cycle++;
    if (cycle > 20000)
      fail("watchdog: the run is still going after 20000 core cycles");
    // the synchronizers have taken the reset pin by now
    if (cycle == 4)
      judging = 1'b1;
    judge_clock_gates();

    // gate array, outbound credits at once
    for (int p = 0; p < PORTS; p++) begin
      credits_owed[p] += int'(out_valid[p][0]) + int'(out_valid[p][1]) + int'(out_valid[p][2]) + int'(out_valid[p][3]);
      count = credit_hold[p] ? 0 : (credits_owed[p] > 4 ? 4 : credits_owed[p]);
      credits_owed[p] -= count;
      out_credit[p] = 3'(count);
    end

    // gate array, returns against inbound credits
    for (int p = 0; p < PORTS; p++) begin
      if (in_credit[p] === 1'b1)
        return_credits[p]++;
      in_valid[p] = 1'b0;
      if (returns[p].size() > 0 && return_credits[p] > 0) begin
        in_event[p] = returns[p].pop_front();
        in_valid[p] = 1'b1;
        return_credits[p]--;
      end
    end

    // sequencer, handshakes at the coming edge
    if (grant_taken) begin
      seq_grant_valid = 1'b0;
      grant_taken = 1'b0;
    end
    if (seq_done_valid === 1'b1 && seq_done_ready)
      grant_open = 1'b0;
    if (grant_wanted && !grant_open && !seq_grant_valid && core_rst_n) begin
      seq_grant_valid = 1'b1;
      seq_grant_delta = grant_delta;
      grant_wanted = 1'b0;
    end
    if (seq_grant_valid && seq_grant_ready === 1'b1) begin
      grant_taken = 1'b1;
      grant_open = 1'b1;
      granted = seq_grant_delta;
    end
    seq_sent = grant_open && !seq_grant_valid && !sent_hold;
    seq_done_ready = 1'b1;

    // engines
    for (int p = 0; p < 2; p++) begin
      if (word_valid[p] && (p == 0 ? word_in0_ready : word_in1_ready) === 1'b1 && core_rst_n)
        void'(words[p].pop_front());
      word_valid[p] = words[p].size() > 0 && core_rst_n;
    end
    word_in0_valid = word_valid[0];
    word_in1_valid = word_valid[1];
    if (word_valid[0])
      {word_in0_net, word_in0_value, word_in0_delta} = words[0][0];
    if (word_valid[1])
      {word_in1_net, word_in1_value, word_in1_delta} = words[1][0];
  endfunction

  // STEPS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic reg_access(bit write, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    map_lane = (addr >= 16'h1000) ? int'((addr - 16'h1000) >> 10) : -1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      if (++waited > 200)
        fail($sformatf("no reg_ack for the access at %h", addr));
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0)
      @(negedge reg_clk);
    @(negedge core_clk);
    map_lane = -1;
  endtask

  task automatic reg_write_word(logic [15:0] addr, logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic load_map(int lane, int slot, int width, int port);
    logic [63:0] entry;
    logic [15:0] addr;
    entry = {30'd0, 1'b1, 3'(port), 6'(width - 1), 24'(lane * 4096 + slot * 64)};
    addr = 16'h1000 + 16'(lane * 16'h400) + 16'(slot * 8);
    reg_write_word(addr, entry[31:0]);
    reg_write_word(addr + 16'd4, entry[63:32]);
  endtask

  function automatic void send_word(int port, int lane, int slot, logic [63:0] value, int delta);
    words[port].push_back({7'd0, 6'd0, 7'(slot), 4'(lane), value, 16'(delta)});
  endfunction

  function automatic void send_return(int port, int lane, int slot, int index, bit value);
    returns[port].push_back({value, 5'd0, granted[1:0], 4'(lane), 7'(slot), 6'(index)});
  endfunction

  task automatic wait_active();
    int waited;
    waited = 0;
    while (seq_grant_ready !== 1'b1) begin
      wait_cycles(1);
      if (++waited > 400)
        fail("the bridge did not become active after the core reset");
    end
  endtask

  task automatic grant(int delta);
    int waited;
    grant_delta = 16'(delta);
    grant_wanted = 1'b1;
    waited = 0;
    while (!(grant_open && granted == 16'(delta))) begin
      wait_cycles(1);
      if (++waited > 2000)
        fail($sformatf("delta %0d was never granted", delta));
    end
  endtask

  task automatic wait_done();
    int waited;
    waited = 0;
    while (grant_open) begin
      wait_cycles(1);
      if (++waited > 4000)
        fail($sformatf("no done for delta %0d", granted));
    end
  endtask

  task automatic wait_words();
    int waited;
    waited = 0;
    while (words[0].size() > 0 || words[1].size() > 0) begin
      wait_cycles(1);
      if (++waited > 4000)
        fail("the word ports stopped taking words");
    end
  endtask

  task automatic core_reset(int hold);
    core_rst_n = 1'b0;
    for (int p = 0; p < 2; p++)
      words[p].delete();
    for (int p = 0; p < PORTS; p++) begin
      returns[p].delete();
      credits_owed[p] = 0;
      return_credits[p] = 0;
    end
    grant_open = 1'b0;
    grant_taken = 1'b0;
    grant_wanted = 1'b0;
    seq_grant_valid = 1'b0;
    wait_cycles(hold);
    core_rst_n = 1'b1;
  endtask

  // RUN
  initial begin
    real period_ns;
    string test_name;
    logic [63:0] value;
    $timeformat(-9, 3, " ns", 12);
    period_ns = 0.9;
    test_name = "clock_gates";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    cycle = 0;
    failed = 1'b0;
    judging = 1'b0;
    due_known = 1'b0;
    map_lane = -1;
    core_clk = 1'b0;
    reg_clk = 1'b0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    word_in0_valid = 1'b0;
    word_in1_valid = 1'b0;
    {word_in0_net, word_in0_value, word_in0_delta} = '0;
    {word_in1_net, word_in1_value, word_in1_delta} = '0;
    word_out0_ready = 1'b1;
    word_out1_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    seq_grant_valid = 1'b0;
    seq_grant_delta = '0;
    seq_done_ready = 1'b1;
    seq_sent = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    grant_wanted = 1'b0;
    grant_open = 1'b0;
    grant_taken = 1'b0;
    granted = '0;
    sent_hold = 1'b0;
    for (int p = 0; p < 2; p++)
      word_valid[p] = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      out_credit[p] = '0;
      in_valid[p] = 1'b0;
      in_event[p] = '0;
      credits_owed[p] = 0;
      credit_hold[p] = 1'b0;
      return_credits[p] = 0;
    end
    for (int l = 0; l < LANES; l++) begin
      edges_before[l] = 0;
      busy_cycles[l] = 0;
      idle_cycles[l] = 0;
      excused_cycles[l] = 0;
      reset_cycles[l] = 0;
    end
    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      begin
        #2.3456;
        forever #4.0 reg_clk = ~reg_clk;
      end
    join_none

    if (test_name != "clock_gates")
      fail($sformatf("unknown run %s", test_name));

    // reset and sweep, every gate open
    wait_cycles(10);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_active();
    for (int l = 0; l < LANES; l++) begin
      load_map(l, 1, 16, l);
      load_map(l, 2, 64, (l + 3) % PORTS);
    end
    grant(10);
    sent_hold = 1'b1;

    // idle with a grant open
    wait_cycles(40);

    // one word on lane 2, then the same value again
    send_word(0, 2, 1, 64'h00F0, 10);
    wait_cycles(30);
    send_word(1, 2, 1, 64'h00F0, 10);
    wait_cycles(30);

    // words of the next delta wait in lanes 0 and 3, in their FIFOs and regions
    for (int n = 0; n < 5; n++) begin
      send_word(0, 0, 2, 64'(n + 1) * 64'h1111, 11);
      send_word(1, 3, 2, 64'(n + 1) * 64'h0F0F, 11);
    end
    wait_words();
    wait_cycles(40);
    sent_hold = 1'b0;
    wait_done();
    grant(11);
    wait_done();

    // lane 4's port starved of credit, which stalls every lane's pops
    sent_hold = 1'b1;
    grant(12);
    credit_hold[4] = 1'b1;
    value = '0;
    for (int n = 0; n < 8; n++) begin
      value = ~value;
      send_word(0, 4, 1, value, 12);
    end
    send_word(1, 1, 1, 64'h0003, 12);
    wait_cycles(60);
    send_word(1, 1, 1, 64'h000C, 12);
    wait_cycles(60);
    credit_hold[4] = 1'b0;
    wait_words();
    wait_cycles(40);

    // returns on lanes 1 and 3, back to back and apart
    send_return(0, 1, 5, 0, 1'b1);
    send_return(0, 1, 5, 1, 1'b1);
    send_return(2, 3, 6, 4, 1'b1);
    wait_cycles(3);
    send_return(2, 3, 6, 5, 1'b1);
    send_return(5, 1, 7, 2, 1'b1);
    wait_cycles(40);
    sent_hold = 1'b0;
    wait_done();

    // scan shift opens every gate
    wait_cycles(10);
    scan_en = 1'b1;
    wait_cycles(8);
    scan_en = 1'b0;
    wait_cycles(20);

    // core reset in mid-traffic, then idle after the sweep
    sent_hold = 1'b1;
    grant(13);
    for (int n = 0; n < 6; n++) begin
      send_word(0, 2, 2, 64'(n) << 8, 13);
      send_word(1, 1, 2, 64'(n) << 4, 13);
    end
    wait_cycles(6);
    core_reset(5);
    wait_active();
    grant(13);
    wait_cycles(40);

    for (int l = 0; l < LANES; l++) begin
      $display("lane %0d: %0d busy, %0d idle, %0d reset or sweep and %0d unjudged idle cycles", l, busy_cycles[l],
               idle_cycles[l], reset_cycles[l], excused_cycles[l]);
      if (busy_cycles[l] < 4 || idle_cycles[l] < 100)
        fail($sformatf("bench: lane %0d was judged in %0d busy and %0d idle cycles only", l, busy_cycles[l], idle_cycles[l]));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
