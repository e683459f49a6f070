// Word input ports with a head and a skid register each and a registered ready.
module mlb_ingress (
  input  logic              clk,
  input  logic              reset,
  input  logic              active_next,
  input  logic              have_base_next,
  input  logic              have_base,
  input  logic [15:0]       granted,
  input  logic [15:0]       base,
  input  logic              done_handshake,
  input  logic              done_valid,

  input  logic [1:0]        word_in_valid,
  output logic [1:0]        word_in_ready,
  input  logic [1:0][23:0]  word_in_net,
  input  logic [1:0][63:0]  word_in_value,
  input  logic [1:0][15:0]  word_in_delta,

  output logic [1:0]        head_valid,
  output logic [1:0][23:0]  head_net,
  output logic [1:0][63:0]  head_value,
  output logic [1:0]        head_late,       // counts as late when stored
  output logic [1:0]        head_beyond,     // four or more deltas past the base
  output logic [1:0][1:0]   head_bucket,
  output logic              head_first,
  input  logic [1:0]        head_taken,

  output logic [1:0][23:0]  skid_net,
  output logic [1:0]        skid_beyond,
  output logic [1:0][1:0]   skid_bucket,
  output logic [1:0]        skid_older,      // skid p was accepted before the other port's head

  output logic              held_due,
  output logic              idle_due
);

  import mlb_pkg::*;

  typedef struct packed {
    logic       late;
    logic       stale;      // at or before the base
    logic       beyond;
    logic [1:0] bucket;
  } window_t;

  // PORT REGISTERS
  logic [1:0]        skid_valid;
  logic [1:0][63:0]  skid_value;
  logic [1:0][15:0]  head_delta;
  logic [1:0][15:0]  skid_delta;
  logic [1:0]        ready_q;
  logic [1:0]        head_ahead;    // port 1 events held that were accepted before head 0
  logic [1:0]        skid_ahead;    // the same for skid 0

  logic [1:0]        accept;
  logic [1:0]        head_moves;
  logic [1:0]        skid_valid_next;
  logic              port1_leaves;
  logic [1:0]        input_ahead;
  logic [1:0]        head_ahead_kept;
  logic [1:0]        skid_ahead_kept;

  window_t [1:0]     head_window;
  window_t [1:0]     skid_window;
  window_t [1:0]     head_window_kept;
  window_t [1:0]     skid_window_kept;
  window_t [1:0]     input_window;
  logic [15:0]       base_after_done;
  logic [1:0]        after_base;

  assign word_in_ready = ready_q;

  // WINDOW CLASS
  // Every held event keeps its class against the base in flops, so the queue starts its store decision
  // without a 16-bit subtract. Next cycle's class is worked out against both bases that can follow (the
  // same one, or one past the granted delta after done) and the done handshake picks one. A grant moves
  // the base only before any event can be held, so it needs no term here.
  function automatic window_t classify(input logic [15:0] delta, input logic [15:0] window_base);
    logic borrow;
    logic same_upper;
    logic next_upper;
    borrow = delta[1:0] < window_base[1:0];
    same_upper = delta[15:2] == window_base[15:2];
    next_upper = delta[15:2] - 14'd1 == window_base[15:2];
    classify.late = delta[15] ^ window_base[15] ^ (delta[14:0] < window_base[14:0]);
    classify.stale = classify.late || delta == window_base;
    classify.beyond = !classify.late && !(borrow ? next_upper : same_upper);
    classify.bucket = classify.late ? window_base[1:0] : delta[1:0];
  endfunction

  assign base_after_done = granted + 16'd1;

  function automatic window_t next_window(input logic [15:0] delta, input window_t unmoved);
    if (done_handshake) begin
      return classify(delta, base_after_done);
    end
    return unmoved;
  endfunction

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      head_window_kept[p] = next_window(head_delta[p], head_window[p]);
      skid_window_kept[p] = next_window(skid_delta[p], skid_window[p]);
      input_window[p] = next_window(word_in_delta[p], classify(word_in_delta[p], base));
    end
  end

  // HANDSHAKE
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      accept[p] = word_in_valid[p] && ready_q[p];
      head_moves[p] = !head_valid[p] || head_taken[p];
      skid_valid_next[p] = !head_moves[p] && (skid_valid[p] || accept[p]);
    end
  end

  // ACCEPTANCE ORDER
  // Port 0 entries count the port 1 entries accepted before them that are still held. An event accepted
  // on port 1 in the same cycle is not counted, because port 0 wins a tie.
  always_comb begin
    port1_leaves = head_valid[1] && head_taken[1];
    input_ahead = 2'(head_valid[1]) + 2'(skid_valid[1]) - 2'(port1_leaves);
    head_ahead_kept = head_ahead - 2'(port1_leaves && head_ahead != 2'd0);
    skid_ahead_kept = skid_ahead - 2'(port1_leaves && skid_ahead != 2'd0);
  end

  assign head_first = head_valid[0] && head_ahead != 2'd0;
  assign skid_older[0] = skid_valid[0] && skid_ahead == 2'd0;
  assign skid_older[1] = skid_valid[1] && head_valid[0] && head_ahead == 2'd2;

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= '0;
      skid_valid <= '0;
      ready_q <= '0;
      head_ahead <= '0;
      skid_ahead <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (head_moves[p]) begin
          head_valid[p] <= skid_valid[p] || accept[p];
        end
        skid_valid[p] <= skid_valid_next[p];
        ready_q[p] <= active_next && have_base_next && !skid_valid_next[p];
      end

      if (!head_moves[0]) begin
        head_ahead <= head_ahead_kept;
      end else if (skid_valid[0]) begin
        head_ahead <= skid_ahead_kept;
      end else begin
        head_ahead <= input_ahead;
      end

      if (!head_moves[0] && accept[0]) begin
        skid_ahead <= input_ahead;
      end else begin
        skid_ahead <= skid_ahead_kept;
      end
    end
  end

  // DATA
  // The skid entry is empty whenever ready is high, so a move from the skid and an accept never meet.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (head_moves[p]) begin
        if (skid_valid[p]) begin
          head_net[p] <= skid_net[p];
          head_value[p] <= skid_value[p];
          head_delta[p] <= skid_delta[p];
        end else if (accept[p]) begin
          head_net[p] <= word_in_net[p];
          head_value[p] <= word_in_value[p];
          head_delta[p] <= word_in_delta[p];
        end
      end else if (accept[p]) begin
        skid_net[p] <= word_in_net[p];
        skid_value[p] <= word_in_value[p];
        skid_delta[p] <= word_in_delta[p];
      end
    end
  end

  // The classes load every cycle, also while the entry is empty, because the base can move under them.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!head_moves[p]) begin
        head_window[p] <= head_window_kept[p];
      end else if (skid_valid[p]) begin
        head_window[p] <= skid_window_kept[p];
      end else begin
        head_window[p] <= input_window[p];
      end

      if (!head_moves[p] && accept[p]) begin
        skid_window[p] <= input_window[p];
      end else begin
        skid_window[p] <= skid_window_kept[p];
      end
    end
  end

  assign after_base = base[1:0] + 2'd1;

  // CLASS SEEN BY THE QUEUE
  // While done is pending an event at or before the base goes late into the bucket after the base. The
  // choice is made here from flops alone, so it adds nothing to the paths from seq_done_ready or the word
  // inputs into the class registers.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      head_late[p] = done_valid ? head_window[p].stale : head_window[p].late;
      head_beyond[p] = head_window[p].beyond;
      head_bucket[p] = done_valid && head_window[p].stale ? after_base : head_window[p].bucket;
      skid_beyond[p] = skid_window[p].beyond;
      skid_bucket[p] = done_valid && skid_window[p].stale ? after_base : skid_window[p].bucket;
    end
  end

  // EVENTS DUE FOR THE GRANTED DELTA
  // Before the first grant every held event counts. For seq_idle a late event counts as an event of the
  // base, so that an event stamped at a delta already done does not hold back the next grant.
  always_comb begin
    logic base_due;
    base_due = at_or_before(base, granted);
    held_due = 1'b0;
    idle_due = 1'b0;
    for (int p = 0; p < 2; p++) begin
      if (head_valid[p] && (!have_base || at_or_before(head_delta[p], granted))) begin
        held_due = 1'b1;
      end
      if (skid_valid[p] && (!have_base || at_or_before(skid_delta[p], granted))) begin
        held_due = 1'b1;
      end
      if (head_valid[p] && (!have_base || (head_window[p].late ? base_due : at_or_before(head_delta[p], granted)))) begin
        idle_due = 1'b1;
      end
      if (skid_valid[p] && (!have_base || (skid_window[p].late ? base_due : at_or_before(skid_delta[p], granted)))) begin
        idle_due = 1'b1;
      end
    end
  end

endmodule
