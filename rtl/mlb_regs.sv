// Register port with its reg_clk front end and core_clk register block.
module mlb_regs #(
  parameter int LANES = 8,
  parameter int PORTS = 8
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        reg_clk,
  input  logic                        reg_reset,

  input  logic                        reg_req,
  input  logic                        reg_write,
  input  logic [15:0]                 reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata,

  input  logic                        active,
  input  logic                        grant_open,
  input  logic                        done_valid,
  input  logic [15:0]                 base,

  output logic [12:0]                 net_base,
  output logic [12:0]                 return_base,
  output logic [PORTS-1:0][5:0]       credit_limit,
  output logic [LANES-1:0]            lane_enable,

  output logic [LANES-1:0]            map_write_req,
  output logic [LANES-1:0]            map_read_req,
  output logic [6:0]                  map_slot,
  output logic [63:0]                 map_wdata,
  input  logic [LANES-1:0]            map_grant,
  input  logic [LANES-1:0][63:0]      map_rdata,

  input  logic [1:0]                  count_drop_word,
  input  logic [1:0]                  count_late_word,
  input  logic [LANES-1:0]            count_drop_map,
  input  logic [PORTS-1:0][1:0]       count_drop_return
);

  logic        request;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_wdata;
  logic        core_ack;
  logic        core_busy;
  logic [31:0] core_rdata;

  mlb_regs_front front (
    .reg_clk      (reg_clk),
    .reg_reset    (reg_reset),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .request      (request),
    .held_write   (held_write),
    .held_address (held_address),
    .held_wdata   (held_wdata),
    .core_ack     (core_ack),
    .core_busy    (core_busy),
    .core_rdata   (core_rdata)
  );

  mlb_regs_core #(
    .LANES (LANES),
    .PORTS (PORTS)
  ) core (
    .clk               (clk),
    .reset             (reset),
    .request           (request),
    .held_write        (held_write),
    .held_address      (held_address),
    .held_wdata        (held_wdata),
    .core_ack          (core_ack),
    .core_busy         (core_busy),
    .core_rdata        (core_rdata),
    .active            (active),
    .grant_open        (grant_open),
    .done_valid        (done_valid),
    .base              (base),
    .net_base          (net_base),
    .return_base       (return_base),
    .credit_limit      (credit_limit),
    .lane_enable       (lane_enable),
    .map_write_req     (map_write_req),
    .map_read_req      (map_read_req),
    .map_slot          (map_slot),
    .map_wdata         (map_wdata),
    .map_grant         (map_grant),
    .map_rdata         (map_rdata),
    .count_drop_word   (count_drop_word),
    .count_late_word   (count_late_word),
    .count_drop_map    (count_drop_map),
    .count_drop_return (count_drop_return)
  );

endmodule
