// Word input ports with a head and a skid register each and a registered ready.
module mlb_ingress (
  input  logic              clk,
  input  logic              reset,
  input  logic              active_next,
  input  logic              have_base_next,
  input  logic              have_base,
  input  logic [15:0]       granted,

  input  logic [1:0]        word_in_valid,
  output logic [1:0]        word_in_ready,
  input  logic [1:0][23:0]  word_in_net,
  input  logic [1:0][63:0]  word_in_value,
  input  logic [1:0][15:0]  word_in_delta,

  output logic [1:0]        head_valid,
  output logic [1:0][23:0]  head_net,
  output logic [1:0][63:0]  head_value,
  output logic [1:0][15:0]  head_delta,
  output logic              head_first,
  input  logic [1:0]        head_taken,

  output logic              held_due
);

  import mlb_pkg::*;

  // PORT REGISTERS
  logic [1:0]        skid_valid;
  logic [1:0][23:0]  skid_net;
  logic [1:0][63:0]  skid_value;
  logic [1:0][15:0]  skid_delta;
  logic [1:0]        ready_q;
  logic [1:0]        head_waited;   // head was offered last cycle and not taken

  logic [1:0]        accept;
  logic [1:0]        head_moves;
  logic [1:0]        skid_valid_next;

  assign word_in_ready = ready_q;

  // HANDSHAKE
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      accept[p] = word_in_valid[p] && ready_q[p];
      head_moves[p] = !head_valid[p] || head_taken[p];
      skid_valid_next[p] = !head_moves[p] && (skid_valid[p] || accept[p]);
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= '0;
      skid_valid <= '0;
      ready_q <= '0;
      head_waited <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (head_moves[p]) begin
          head_valid[p] <= skid_valid[p] || accept[p];
        end
        skid_valid[p] <= skid_valid_next[p];
        ready_q[p] <= active_next && have_base_next && !skid_valid_next[p];
        head_waited[p] <= !head_moves[p];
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

  // PORT ORDER
  assign head_first = head_waited[1] && !head_waited[0];

  // EVENTS DUE FOR THE GRANTED DELTA
  // Before the first grant every held event counts.
  always_comb begin
    held_due = 1'b0;
    for (int p = 0; p < 2; p++) begin
      if (head_valid[p] && (!have_base || at_or_before(head_delta[p], granted))) begin
        held_due = 1'b1;
      end
      if (skid_valid[p] && (!have_base || at_or_before(skid_delta[p], granted))) begin
        held_due = 1'b1;
      end
    end
  end

endmodule
