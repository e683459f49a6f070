// Delta grant and done handshake with the quadrant sequencer, the window base and the idle flag.
module mlb_sequencer_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        active,
  input  logic        active_next,

  input  logic        seq_grant_valid,
  input  logic [15:0] seq_grant_delta,
  output logic        seq_grant_ready,
  output logic        seq_done_valid,
  output logic [15:0] seq_done_delta,
  input  logic        seq_done_ready,
  input  logic        seq_sent,
  output logic        seq_idle,

  input  logic        ingress_due,
  input  logic        ingress_idle_due,
  input  logic [3:0]  bucket_occupied,
  input  logic        lanes_empty,
  input  logic        ports_empty,
  input  logic        return_empty,

  output logic        grant_open,
  output logic [15:0] granted,
  output logic [15:0] base,
  output logic        done_handshake,
  output logic        have_base,
  output logic        have_base_next,
  output logic [3:0]  bucket_eligible
);

  logic        sent_q;
  logic        grant_fresh;   // first cycle after a grant, before seq_sent is sampled again
  logic        grant_open_next;
  logic [15:0] base_next;
  logic        grant_handshake;
  logic        granted_empty;
  logic        due_empty;

  assign seq_done_delta = granted;

  // HANDSHAKES
  assign grant_handshake = seq_grant_valid && seq_grant_ready;
  assign done_handshake = seq_done_valid && seq_done_ready;

  always_comb begin
    grant_open_next = grant_open;
    base_next = base;
    if (grant_handshake) begin
      grant_open_next = 1'b1;
    end

    // Only the first grant after a reset sets the base. Later grants carry the
    // base already, and leaving it alone keeps the grant pin off the window paths.
    if (grant_handshake && !have_base) begin
      base_next = seq_grant_delta;
    end
    if (done_handshake) begin
      grant_open_next = 1'b0;
      base_next = granted + 16'd1;
    end
    if (reset) begin
      grant_open_next = 1'b0;
      base_next = '0;
    end
  end

  assign have_base_next = !reset && (have_base || grant_handshake);

  // EMPTY CHECKS
  assign granted_empty = !ingress_due && !bucket_occupied[granted[1:0]] && lanes_empty && ports_empty;
  assign due_empty = !ingress_idle_due && (bucket_occupied & bucket_eligible) == 4'd0 && lanes_empty && ports_empty;

  // STATE
  // While a grant is open the base equals the granted delta, so the base bucket is the only eligible
  // bucket. Once the delta is done the base is one past it and no bucket is due.
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_open <= 1'b0;
      granted <= '0;
      base <= '0;
      have_base <= 1'b0;
      seq_grant_ready <= 1'b0;
      seq_done_valid <= 1'b0;
      seq_idle <= 1'b0;
      sent_q <= 1'b0;
      grant_fresh <= 1'b0;
      bucket_eligible <= '0;
    end else begin
      grant_open <= grant_open_next;
      base <= base_next;
      have_base <= have_base_next;
      if (grant_handshake) begin
        granted <= seq_grant_delta;
      end
      seq_grant_ready <= active_next && !grant_open_next;
      if (done_handshake) begin
        seq_done_valid <= 1'b0;
      end else if (grant_open && !seq_done_valid && sent_q && !grant_fresh && granted_empty) begin
        seq_done_valid <= 1'b1;
      end
      seq_idle <= active && due_empty && return_empty;
      sent_q <= seq_sent;
      grant_fresh <= grant_handshake;
      for (int b = 0; b < 4; b++) begin
        bucket_eligible[b] <= grant_open_next && base_next[1:0] == 2'(b);
      end
    end
  end

endmodule
