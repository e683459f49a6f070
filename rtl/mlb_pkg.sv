// Sizes and the delta comparison shared by the units of the bridge.
package mlb_pkg;

  // SIZES
  // Not every unit reads every size.
  /* verilator lint_off UNUSEDPARAM */
  localparam int LANES = 5;
  localparam int PORTS = 8;
  localparam int WORD_PORTS = 2;
  localparam int BUCKETS = 4;
  localparam int FIFO_DEPTH = 2;
  localparam int REGION_ROWS = 4;
  localparam int SLOTS = 128;
  localparam int MASK_FIFO_DEPTH = 3;
  localparam int EGRESS_DEPTH = 4;
  localparam int INBOUND_DEPTH = 4;
  /* verilator lint_on UNUSEDPARAM */

  // True when delta d is at or before delta g, modulo 2^16.
  function automatic logic at_or_before(input logic [15:0] d, input logic [15:0] g);
    logic [15:0] difference;
    difference = g - d;
    return difference < 16'h8000;
  endfunction

endpackage
