// Forty-eight-bit phase accumulator whose registered carry is a word enable.
module nco48 (
  input         clk,
  input         rst,
  input         clear,
  input  [47:0] increment,
  input         follow,
  input  [23:0] follow_high,
  output        carry,
  output [23:0] phase_high
);

  reg [47:0] accumulator;
  reg        carry_out;

  // While follow is high the top half of the phase is taken from another accumulator
  wire [47:0] phase = {follow ? follow_high : accumulator[47:24], accumulator[23:0]};
  wire [48:0] sum   = {1'b0, phase} + {1'b0, increment};

  always @(posedge clk) begin
    if (rst | clear) begin
      accumulator <= 48'd0;
      carry_out   <= 1'b0;
    end else begin
      accumulator <= sum[47:0];
      carry_out   <= sum[48];
    end
  end

  assign carry      = carry_out;
  assign phase_high = accumulator[47:24];

endmodule
