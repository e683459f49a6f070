// Stepping B threshold field of CONTROL with its write and readback, and the zero that a map read
// beyond the lanes loads, placed beside the register core.
module mlb_threshold #(
  parameter int LANES = 5
) (
  input  logic        clk,
  input  logic        reset,

  // register core flops, inverted outputs
  input  logic [2:0]  state_n,
  input  logic        access_write_n,
  input  logic [15:0] access_address_n,
  input  logic [11:8] access_wdata_n,

  // read data flop inputs of the base
  input  logic [31:0] read_base,
  output logic [31:0] read_data,

  output logic [3:0]  threshold_next,
  output logic [3:0]  threshold_n
);

  localparam logic [2:0]  BUSY = 3'd1;
  localparam logic [2:0]  MAP_DATA = 3'd4;
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0004;

  logic [2:0]  state;
  logic        access_write;
  logic [15:0] access_address;
  logic [2:0]  map_lane;
  logic [3:0]  threshold;
  logic        id_read;
  logic        control_read;
  logic        control_write;
  logic        map_outside;

  assign state = ~state_n;
  assign access_write = ~access_write_n;
  assign access_address = ~access_address_n;
  assign map_lane = access_address[12:10] - 3'd4;

  // Neither address hits the map, so BUSY and the address decide. In a read
  // of either, the base read data holds ID 0x01 and zero in CONTROL [11:8].
  assign id_read = state == BUSY && !access_write && access_address == ID;
  assign control_read = state == BUSY && !access_write && access_address == CONTROL;
  assign control_write = state == BUSY && access_write && access_address == CONTROL;

  // In MAP_DATA with a lane beyond the map the patched RTL loads zero, where
  // the base keeps what its synthesis chose for the read past the end.
  assign map_outside = state == MAP_DATA && map_lane >= 3'(LANES);

  // THRESHOLD
  assign threshold_next = control_write ? ~access_wdata_n : threshold;

  always_ff @(posedge clk) begin
    if (reset) begin
      threshold <= '0;
    end else if (control_write) begin
      threshold <= ~access_wdata_n;
    end
  end

  assign threshold_n = ~threshold;

  // READBACK
  always_comb begin
    read_data = read_base;
    read_data[1:0] = {read_base[1] || id_read, read_base[0] && !id_read};
    read_data[11:8] = read_base[11:8] | ({4{control_read}} & threshold);
    if (map_outside) begin
      read_data = 32'd0;
    end
  end

endmodule
