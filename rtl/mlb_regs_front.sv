// Register port front end on reg_clk, holding each request for the core side.
module mlb_regs_front (
  input  logic        reg_clk,
  input  logic        reg_reset,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        held_write,
  output logic [15:0] held_address,
  output logic [31:0] held_wdata,
  input  logic        core_ack,
  input  logic        core_busy,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ACKED,
    DROP
  } front_state_t;

  front_state_t state;
  logic         ack_sync;
  logic         busy_sync;

  // SYNCHRONIZERS
  mlb_sync #(.RESET_VALUE(1'b0)) ack_synchronizer (
    .clk   (reg_clk),
    .reset (reg_reset),
    .d     (core_ack),
    .q     (ack_sync)
  );

  // Busy resets to 1 so that after a register reset no request starts until the core side is seen idle.
  mlb_sync #(.RESET_VALUE(1'b1)) busy_synchronizer (
    .clk   (reg_clk),
    .reset (reg_reset),
    .d     (core_busy),
    .q     (busy_sync)
  );

  // HANDSHAKE
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      state <= IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req && !busy_sync) begin
            request <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (ack_sync) begin
            reg_ack <= 1'b1;
            state <= ACKED;
          end
        end
        ACKED: begin
          if (!reg_req) begin
            request <= 1'b0;
            state <= DROP;
          end
        end
        default: begin
          if (!ack_sync) begin
            reg_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // HELD REQUEST AND READ DATA
  // Neither is reset, so a reset of one domain never changes them under an access in flight.
  always_ff @(posedge reg_clk) begin
    if (state == IDLE && reg_req && !busy_sync && !reg_reset) begin
      held_write <= reg_write;
      held_address <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (state == WAIT && ack_sync && !reg_reset) begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
