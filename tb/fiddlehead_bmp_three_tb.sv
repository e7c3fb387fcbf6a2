`timescale 1ns/1ps

module fiddlehead_bmp_three_tb;

  // The block must be built with MEMBERS at 3 as its default, from a copy of the RTL. The bench
  // sets no parameter of the design, so that the same file runs unchanged on the netlists, and
  // test=three_members checks ID before it relies on the member count.
  fiddlehead_bmp_tb #(.DUT_MEMBERS(3)) bench ();

endmodule
