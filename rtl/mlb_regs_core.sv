// Register port core side on core_clk with the control registers, map staging and status counters.
module mlb_regs_core #(
  parameter int LANES = 8,
  parameter int PORTS = 8
) (
  input  logic                        clk,
  input  logic                        reset,

  input  logic                        request,
  input  logic                        held_write,
  input  logic [15:0]                 held_address,
  input  logic [31:0]                 held_wdata,
  output logic                        core_ack,
  output logic                        core_busy,
  output logic [31:0]                 core_rdata,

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

  typedef enum logic [2:0] {
    IDLE,
    BUSY,
    MAP_WRITE,
    MAP_READ,
    MAP_DATA,
    ACK
  } core_state_t;

  localparam logic [15:0] MAP_START = 16'h1000;
  localparam logic [16:0] MAP_END = 17'h1000 + 17'(LANES) * 17'h400;

  core_state_t state;
  core_state_t state_next;
  logic        request_sync;
  logic        hold_ack;

  // CAPTURED REQUEST
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;

  // MAP STAGING
  logic        map_staged;
  logic [31:0] map_staged_low;

  // COUNTERS
  logic [15:0] drop_word;
  logic [15:0] late_word;
  logic [15:0] drop_map;
  logic [15:0] drop_return;
  logic [1:0]  drop_word_pulse;
  logic [1:0]  late_word_pulse;
  logic [3:0]  drop_map_pulse;
  logic [4:0]  drop_return_pulse;

  // DECODE
  logic        map_hit;
  logic [2:0]  map_lane;
  logic        map_high;
  logic        plain_write;
  logic [31:0] plain_rdata;

  // Not cleared by a core reset, so that an acknowledged access stays
  // acknowledged until the front end drops its request.
  mlb_sync #(.RESET_VALUE(1'b0)) request_synchronizer (
    .clk   (clk),
    .reset (1'b0),
    .d     (request),
    .q     (request_sync)
  );

  // ADDRESS DECODE
  assign map_lane = access_address[12:10] - 3'd4;
  assign map_high = access_address[2];
  assign map_hit = access_address >= MAP_START && 17'(access_address) < MAP_END && access_address[1:0] == 2'b00;
  assign plain_write = state == BUSY && access_write && !map_hit;

  // PLAIN READ DATA
  always_comb begin
    plain_rdata = 32'd0;
    case (access_address)
      16'h0000: plain_rdata = {16'h4D4C, 8'(LANES), 8'h01};
      16'h0004: plain_rdata = 32'(lane_enable);
      16'h0008: plain_rdata = 32'(net_base);
      16'h000C: plain_rdata = 32'(return_base);
      16'h0040: plain_rdata = {base, 13'd0, done_valid, grant_open, active};
      16'h0044: plain_rdata = 32'(drop_word);
      16'h0048: plain_rdata = 32'(late_word);
      16'h004C: plain_rdata = 32'(drop_map);
      16'h0050: plain_rdata = 32'(drop_return);
      default: begin
        for (int p = 0; p < PORTS; p++) begin
          if (access_address == 16'h0010 + 16'(4 * p)) begin
            plain_rdata = 32'(credit_limit[p]);
          end
        end
      end
    endcase
  end

  // ACCESS STATE
  // A core reset keeps an access that has reached its acknowledge, so the
  // outcome does not depend on where the register clock edge falls.
  assign hold_ack = state == ACK && request_sync;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (request_sync && active) begin
          state_next = BUSY;
        end
      end
      BUSY: begin
        if (map_hit && !access_write) begin
          state_next = MAP_READ;
        end else if (map_hit && map_high && map_staged) begin
          state_next = MAP_WRITE;
        end else begin
          state_next = ACK;
        end
      end
      MAP_WRITE: begin
        if (map_grant[map_lane]) begin
          state_next = ACK;
        end
      end
      MAP_READ: begin
        if (map_grant[map_lane]) begin
          state_next = MAP_DATA;
        end
      end
      MAP_DATA: begin
        state_next = ACK;
      end
      default: begin
        if (!request_sync) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= hold_ack ? ACK : IDLE;
      core_ack <= hold_ack;
      core_busy <= hold_ack;
    end else begin
      state <= state_next;
      core_ack <= state_next == ACK;
      core_busy <= state_next != IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && request_sync && active) begin
      access_write <= held_write;
      access_address <= held_address;
      access_wdata <= held_wdata;
    end
  end

  // MAP PORT REQUESTS
  always_ff @(posedge clk) begin
    if (reset) begin
      map_write_req <= '0;
      map_read_req <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        map_write_req[lane] <= state_next == MAP_WRITE && map_lane == 3'(lane);
        map_read_req[lane] <= state_next == MAP_READ && map_lane == 3'(lane);
      end
    end
  end

  assign map_slot = access_address[9:3];
  assign map_wdata = {access_wdata, map_staged_low};

  // READ DATA HOLD
  always_ff @(posedge clk) begin
    if (state == BUSY && access_write) begin
      core_rdata <= 32'd0;
    end else if (state == BUSY && !map_hit) begin
      core_rdata <= plain_rdata;
    end else if (state == MAP_DATA) begin
      core_rdata <= map_high ? map_rdata[map_lane][63:32] : map_rdata[map_lane][31:0];
    end
  end

  // MAP STAGING
  always_ff @(posedge clk) begin
    if (reset) begin
      map_staged <= 1'b0;
    end else if (state == BUSY && map_hit && access_write && !map_high) begin
      map_staged <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == BUSY && map_hit && access_write && !map_high) begin
      map_staged_low <= access_wdata;
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_enable <= '1;
      net_base <= '0;
      return_base <= '0;
      for (int p = 0; p < PORTS; p++) begin
        credit_limit[p] <= 6'd16;
      end
    end else if (plain_write) begin
      if (access_address == 16'h0004) begin
        lane_enable <= access_wdata[LANES-1:0];
      end
      if (access_address == 16'h0008) begin
        net_base <= access_wdata[12:0];
      end
      if (access_address == 16'h000C) begin
        return_base <= access_wdata[12:0];
      end
      for (int p = 0; p < PORTS; p++) begin
        if (access_address == 16'h0010 + 16'(4 * p)) begin
          credit_limit[p] <= (access_wdata[5:0] < 6'd16) ? 6'd16 : access_wdata[5:0];
        end
      end
    end
  end

  // COUNTER PULSES
  // The pulses come from deep in the lanes and the return steering, so they are registered before the
  // add. A counter therefore shows an event one cycle after its pulse.
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_word_pulse <= '0;
      late_word_pulse <= '0;
      drop_map_pulse <= '0;
      drop_return_pulse <= '0;
    end else begin
      drop_word_pulse <= count_drop_word;
      late_word_pulse <= count_late_word;
      drop_map_pulse <= ones_lanes(count_drop_map);
      drop_return_pulse <= ones_ports(count_drop_return);
    end
  end

  // STATUS COUNTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_word <= '0;
      late_word <= '0;
      drop_map <= '0;
      drop_return <= '0;
    end else begin
      drop_word <= saturate(17'(drop_word) + 17'(drop_word_pulse));
      late_word <= saturate(17'(late_word) + 17'(late_word_pulse));
      drop_map <= saturate(17'(drop_map) + 17'(drop_map_pulse));
      drop_return <= saturate(17'(drop_return) + 17'(drop_return_pulse));
    end
  end

  function automatic logic [15:0] saturate(input logic [16:0] sum);
    saturate = sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  function automatic logic [3:0] ones_lanes(input logic [LANES-1:0] bits);
    ones_lanes = '0;
    for (int i = 0; i < LANES; i++) begin
      ones_lanes = ones_lanes + 4'(bits[i]);
    end
  endfunction

  function automatic logic [4:0] ones_ports(input logic [PORTS-1:0][1:0] counts);
    ones_ports = '0;
    for (int i = 0; i < PORTS; i++) begin
      ones_ports = ones_ports + 5'(counts[i]);
    end
  endfunction

endmodule
