// Source rate loop from FIFO fill to the container word enable.
module src_rate_loop (
  input         clk,
  input         rst,
  input         loop_rst,
  input  [6:0]  fill,
  input         running,
  input  [5:0]  kp_shift,
  input  [5:0]  ki_shift,
  output        word_enable,
  output [31:0] integrator_high
);

  localparam [47:0] NOMINAL = 48'd214331394173735;
  localparam [47:0] POSITIVE_LIMIT = 48'h7fffffffffff;
  localparam [47:0] NEGATIVE_LIMIT = 48'h800000000000;
  localparam [47:0] INCREMENT_LIMIT = 48'hffffffffffff;

  // An error below 128 shifted by at most 40 stays inside 48 bits.
  localparam [5:0] SHIFT_LIMIT = 6'd40;

  // Five register stages from fill to increment
  reg        [7:0]  error;
  reg        [47:0] proportional;
  reg        [47:0] integral_step;
  reg        [47:0] proportional_delayed;
  reg        [47:0] integrator;
  reg        [48:0] correction;
  reg        [47:0] increment;

  // PHASE ERROR
  wire [7:0] error_next;

  assign error_next = running ? ({1'b0, fill} - 8'd32) : 8'd0;

  // GAIN SHIFTS
  wire [5:0]  kp_amount;
  wire [5:0]  ki_amount;
  wire [47:0] error_wide;

  assign kp_amount = (kp_shift > SHIFT_LIMIT) ? SHIFT_LIMIT : kp_shift;
  assign ki_amount = (ki_shift > SHIFT_LIMIT) ? SHIFT_LIMIT : ki_shift;
  assign error_wide = {{40{error[7]}}, error};

  // INTEGRATOR
  wire [48:0] integrator_sum;
  wire        integrator_overflow;
  wire [47:0] integrator_next;

  assign integrator_sum = {integrator[47], integrator} + {integral_step[47], integral_step};
  assign integrator_overflow = integrator_sum[48] ^ integrator_sum[47];
  assign integrator_next = integrator_overflow ? (integrator_sum[48] ? NEGATIVE_LIMIT : POSITIVE_LIMIT) : integrator_sum[47:0];

  // INCREMENT
  // The sum is held to the range of the NCO so that an extreme gain cannot wrap it.
  wire [49:0] increment_sum;
  wire [47:0] increment_next;

  assign increment_sum = {2'b00, NOMINAL} + {correction[48], correction};
  assign increment_next = increment_sum[49] ? 48'd0 : (increment_sum[48] ? INCREMENT_LIMIT : increment_sum[47:0]);

  always @(posedge clk) begin
    if (loop_rst) begin
      error <= 8'd0;
      proportional <= 48'd0;
      integral_step <= 48'd0;
      proportional_delayed <= 48'd0;
      integrator <= 48'd0;
      correction <= 49'd0;
      increment <= NOMINAL;
    end else begin
      error <= error_next;
      proportional <= error_wide << kp_amount;
      integral_step <= error_wide << ki_amount;
      proportional_delayed <= proportional;
      integrator <= integrator_next;
      correction <= {proportional_delayed[47], proportional_delayed} + {integrator[47], integrator};
      increment <= increment_next;
    end
  end

  assign integrator_high = integrator[47:16];

  // OSCILLATOR
  nco48 oscillator (
    .clk       (clk),
    .rst       (rst),
    .clear     (1'b0),
    .increment   (increment),
    .follow      (1'b0),
    .follow_high (24'd0),
    .carry       (word_enable),
    .phase_high  ()
  );

endmodule
