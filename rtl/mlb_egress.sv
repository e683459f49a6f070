// Per-lane word FIFOs and the two word output ports, even lanes on port 0 and odd lanes on port 1.
module mlb_egress #(
  parameter int LANES = 8,
  parameter int EGRESS_DEPTH = 4
) (
  input  logic                    clk,
  input  logic                    reset,

  input  logic [LANES-1:0]        emit_valid,
  input  logic [LANES-1:0][23:0]  emit_net,
  input  logic [LANES-1:0][63:0]  emit_value,
  input  logic [LANES-1:0][15:0]  emit_delta,
  output logic [LANES-1:0][2:0]   egress_count,

  output logic [1:0]              word_out_valid,
  input  logic [1:0]              word_out_ready,
  output logic [1:0][23:0]        word_out_net,
  output logic [1:0][63:0]        word_out_value,
  output logic [1:0][15:0]        word_out_delta,

  output logic                    egress_empty
);

  localparam int POINTER_WIDTH = $clog2(EGRESS_DEPTH);
  localparam int MEMBERS = 4;       // lanes per output port at most

  // FIFO STATE
  logic [LANES-1:0][EGRESS_DEPTH-1:0][103:0] entry;
  logic [LANES-1:0][POINTER_WIDTH-1:0]       write_pointer;
  logic [LANES-1:0][POINTER_WIDTH-1:0]       read_pointer;
  logic [LANES-1:0][2:0]                     count;

  logic [LANES-1:0][103:0] head;
  logic [LANES-1:0]        pop;

  // PORT STATE
  logic [1:0][1:0]         last_member;
  logic [1:0]              load;
  logic [1:0][MEMBERS-1:0] request;
  logic [1:0][MEMBERS-1:0] grant;
  logic [1:0][1:0]         grant_member;
  logic [1:0][103:0]       picked;

  // FIFO WRITE
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int e = 0; e < EGRESS_DEPTH; e++) begin
        if (emit_valid[lane] && write_pointer[lane] == POINTER_WIDTH'(e)) begin
          entry[lane][e] <= {emit_net[lane], emit_value[lane], emit_delta[lane]};
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head[lane] = entry[lane][read_pointer[lane]];
    end
  end

  // ROUND-ROBIN PICK
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      logic [MEMBERS-1:0] upper;
      logic [MEMBERS-1:0] candidates;
      logic               found;
      load[port] = !word_out_valid[port] || word_out_ready[port];
      for (int m = 0; m < MEMBERS; m++) begin
        if (2 * m + port < LANES) begin
          request[port][m] = count[2 * m + port] != 3'd0;
        end else begin
          request[port][m] = 1'b0;
        end
        upper[m] = 2'(m) > last_member[port];
      end
      candidates = request[port] & upper;
      if (candidates == '0) begin
        candidates = request[port];
      end
      grant[port] = '0;
      grant_member[port] = '0;
      found = 1'b0;
      for (int m = 0; m < MEMBERS; m++) begin
        if (candidates[m] && !found) begin
          grant[port][m] = 1'b1;
          grant_member[port] = 2'(m);
          found = 1'b1;
        end
      end
      picked[port] = '0;
      for (int m = 0; m < MEMBERS; m++) begin
        if (2 * m + port < LANES) begin
          picked[port] = picked[port] | ({104{grant[port][m]}} & head[2 * m + port]);
        end
      end
    end
  end

  always_comb begin
    pop = '0;
    for (int port = 0; port < 2; port++) begin
      for (int m = 0; m < MEMBERS; m++) begin
        if (2 * m + port < LANES) begin
          pop[2 * m + port] = load[port] && grant[port][m];
        end
      end
    end
  end

  // FIFO CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (emit_valid[lane]) begin
          write_pointer[lane] <= write_pointer[lane] + 1'b1;
        end
        if (pop[lane]) begin
          read_pointer[lane] <= read_pointer[lane] + 1'b1;
        end
        count[lane] <= count[lane] + 3'(emit_valid[lane]) - 3'(pop[lane]);
      end
    end
  end

  assign egress_count = count;

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      word_out_valid <= '0;
      last_member <= {2'd3, 2'd3};
    end else begin
      for (int port = 0; port < 2; port++) begin
        if (load[port]) begin
          word_out_valid[port] <= grant[port] != '0;
        end
        if (load[port] && grant[port] != '0) begin
          last_member[port] <= grant_member[port];
        end
      end
    end
  end

  // The payload reads zero while valid is low, which the specification states for the port.
  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (reset) begin
        word_out_net[port] <= '0;
        word_out_value[port] <= '0;
        word_out_delta[port] <= '0;
      end else if (load[port]) begin
        word_out_net[port] <= picked[port][103:80];
        word_out_value[port] <= picked[port][79:16];
        word_out_delta[port] <= picked[port][15:0];
      end
    end
  end

  assign egress_empty = count == '0 && word_out_valid == 2'b00;

endmodule
