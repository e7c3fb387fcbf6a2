// Behavioural model of the fakeram7_256x256 single-port memory for simulation.
module fakeram7_256x256 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [255:0] wd_in,
  output reg [255:0] rd_out
);

  reg [255:0] storage [0:255];

  // A read in the cycle of a write returns the row's old word, and a cycle without the chip
  // enabled leaves the output unknown.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        storage[addr_in] <= wd_in;
      rd_out <= storage[addr_in];
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
