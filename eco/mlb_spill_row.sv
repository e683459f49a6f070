// Stepping B region row of the overflow array's write address, placed beside its address pins.
module mlb_spill_row #(
  parameter int LANES = 5
) (
  // the write address as the base drives it: lane, bucket, region row
  input  logic [6:0] row_base,
  output logic [1:0] row_data
);

  // The patched RTL reads a region row of zero for a lane beyond the lanes,
  // where the base keeps what its synthesis chose for the read past the
  // end. Such a head is bad and stores nothing, so only the address pins of
  // an idle write port see it.
  assign row_data = row_base[6:4] >= 3'(LANES) ? 2'd0 : row_base[1:0];

endmodule
