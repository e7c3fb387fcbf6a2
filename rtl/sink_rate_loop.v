// Client word-rate loop of one member, steering the skew-buffer fill to its fill target.
module sink_rate_loop (
  input         clk,
  input         rst,
  input         running,
  input         start_run,
  input         target_set,
  input  [9:0]  fill,
  input  [16:0] fill_target,
  input  [5:0]  kp_shift,
  input  [5:0]  ki_shift,
  input         follow,
  input  [23:0] follow_phase,
  output [23:0] ctx_freq,
  output        word_enable,
  output [23:0] phase
);

  localparam [47:0] NOMINAL_SINK = 48'd213434610097694;
  localparam [47:0] MAXIMUM      = 48'h7FFF_FFFF_FFFF;
  localparam [47:0] MINIMUM      = 48'h8000_0000_0000;

  // The highest frequency word whose increment stays within 48 bits, one word a cycle
  localparam [23:0] FREQUENCY_TOP = 24'hFF_FFFF - NOMINAL_SINK[47:24];

  // Shifts above 37 act as 37, so an error of 11 whole bits never leaves 48 bits
  localparam [5:0]  SHIFT_LIMIT  = 6'd37;

  // FILL ERROR
  // The target carries 1/128 words, so the error does too, and the gains shift it before the
  // fraction is dropped. The loop steers only once the release target has been measured.
  reg  [17:0] error;                          // 1/128 words

  always @(posedge clk) begin
    if (rst)
      error <= 18'd0;
    else if (running & target_set)
      error <= {1'b0, fill, 7'd0} - {1'b0, fill_target};
    else
      error <= 18'd0;
  end

  // GAIN SHIFTS
  reg  [47:0] proportional;
  reg  [47:0] step;

  wire [5:0]  kp_amount  = (kp_shift > SHIFT_LIMIT) ? SHIFT_LIMIT : kp_shift;
  wire [5:0]  ki_amount  = (ki_shift > SHIFT_LIMIT) ? SHIFT_LIMIT : ki_shift;
  wire [54:0] error_wide = {{37{error[17]}}, error};
  wire [54:0] proportional_shifted = error_wide << kp_amount;
  wire [54:0] step_shifted         = error_wide << ki_amount;

  always @(posedge clk) begin
    if (rst) begin
      proportional <= 48'd0;
      step         <= 48'd0;
    end else begin
      proportional <= proportional_shifted[54:7];
      step         <= step_shifted[54:7];
    end
  end

  // INTEGRATOR
  reg  [47:0] integrator;

  wire [48:0] integral_sum = {integrator[47], integrator} + {step[47], step};
  wire        integral_over = integral_sum[48] ^ integral_sum[47];

  always @(posedge clk) begin
    if (rst)
      integrator <= 48'd0;
    else if (integral_over)
      integrator <= integral_sum[48] ? MINIMUM : MAXIMUM;
    else
      integrator <= integral_sum[47:0];
  end

  // PROPORTIONAL PLUS INTEGRAL
  reg  [24:0] proportional_high;
  reg  [24:0] integral_high;
  reg         low_carry;
  reg  [24:0] control;                        // bits 47:23 of the saturated sum

  // Low half first, high half and saturation on the next cycle
  wire [23:0] low_sum      = {1'b0, proportional[22:0]} + {1'b0, integrator[22:0]};
  wire [25:0] control_sum  = {proportional_high[24], proportional_high} + {integral_high[24], integral_high} + {25'd0, low_carry};
  wire        control_over = control_sum[25] ^ control_sum[24];

  always @(posedge clk) begin
    if (rst) begin
      proportional_high <= 25'd0;
      integral_high     <= 25'd0;
      low_carry         <= 1'b0;
    end else begin
      proportional_high <= proportional[47:23];
      integral_high     <= integrator[47:23];
      low_carry         <= low_sum[23];
    end
  end

  always @(posedge clk) begin
    if (rst)
      control <= 25'd0;
    else if (control_over)
      control <= control_sum[25] ? MINIMUM[47:23] : MAXIMUM[47:23];
    else
      control <= control_sum[24:0];
  end

  // ROUNDING TO THE FREQUENCY WORD
  reg  [23:0] frequency;
  reg  [23:0] increment_high;

  wire        round_top = (control[24:1] == 24'h7F_FFFF);
  wire [23:0] rounded   = control[24:1] + {23'd0, control[0] & ~round_top};
  wire        above_top = $signed(rounded) > $signed(FREQUENCY_TOP);

  // The low 24 bits of the increment are the nominal's, so ctx_freq states the whole correction
  always @(posedge clk) begin
    if (rst) begin
      frequency      <= 24'd0;
      increment_high <= NOMINAL_SINK[47:24];
    end else begin
      frequency      <= above_top ? FREQUENCY_TOP : rounded;
      increment_high <= NOMINAL_SINK[47:24] + frequency;
    end
  end

  // WORD ENABLE
  // A member that does not run follows the group's phase, so a joiner starts in step with it
  nco48 oscillator (
    .clk         (clk),
    .rst         (rst),
    .clear       (start_run),
    .increment   ({increment_high, NOMINAL_SINK[23:0]}),
    .follow      (follow & ~running),
    .follow_high (follow_phase),
    .carry       (word_enable),
    .phase_high  (phase)
  );

  assign ctx_freq = frequency;

endmodule
