// Lowest and highest source FIFO fill of one member since the last clear (FIFO_WATERMARK).
module fill_watermark (
  input        clk,
  input        rst,
  input        clear,
  input  [1:0] fifo_state,
  input  [6:0] fifo_fill,
  output [6:0] lowest,
  output [6:0] highest
);

  // The FIFO read side's RUN state
  localparam [1:0] RUN = 2'd2;

  reg  [6:0] lowest_mark;
  reg  [6:0] highest_mark;
  wire       fill_running;
  wire [6:0] lowest_base;
  wire [6:0] highest_base;
  wire       fill_below;
  wire       fill_above;

  // A clear compares against 127 and 0 instead of the registers, so a clear in a RUN cycle
  // leaves that cycle's fill in both fields.
  assign fill_running = fifo_state == RUN;
  assign lowest_base = clear ? 7'd127 : lowest_mark;
  assign highest_base = clear ? 7'd0 : highest_mark;
  assign fill_below = fill_running & (fifo_fill < lowest_base);
  assign fill_above = fill_running & (fifo_fill > highest_base);

  always @(posedge clk) begin
    if (rst) begin
      lowest_mark <= 7'd127;
      highest_mark <= 7'd0;
    end else begin
      lowest_mark <= fill_below ? fifo_fill : lowest_base;
      highest_mark <= fill_above ? fifo_fill : highest_base;
    end
  end

  assign lowest = lowest_mark;
  assign highest = highest_mark;

endmodule
