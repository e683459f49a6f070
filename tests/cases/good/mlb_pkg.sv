// Sizing parameter of the small test case.
package mlb_pkg;
  localparam int LANES = 1;
endpackage
