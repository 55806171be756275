// Sizes shared by the lane and the top.
package pmod_sizes;

  localparam int BINS = 32;  // correlation bins per lane, 32 to 96

endpackage
