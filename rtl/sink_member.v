// Sink side of one member: container framing to client words through the skew buffer.
module sink_member (
  input          clk,
  input          rst,
  input          test_mode,
  input          odu_rx_valid,
  input  [127:0] odu_rx_data,
  output         ctx_valid,
  output [127:0] ctx_data,
  output [23:0]  ctx_freq,
  input  [19:0]  marker_spacing,
  input  [5:0]   kp_shift,
  input  [5:0]   ki_shift,
  input          bip_clear,
  input  [1:0]   dk_mode,
  input          group_sample,
  input          group_apply,
  input  [17:0]  change_floor,
  input          join_start,
  input          follow,
  input  [23:0]  follow_phase,
  output         held,
  output         marker_exit,
  output         marker_next,
  output [23:0]  nco_phase,
  output         deskew_error,
  output         overflow,
  output         underrun,
  output [8:0]   behind,
  output         marker_write,
  output [17:0]  skew_change,
  output         in_frame,
  output         block_lock,
  output         am_lock,
  output         oof_event,
  output         block_lock_lost,
  output         am_lock_lost,
  output [127:0] rx_overhead,
  output [31:0]  bip_errors,
  output         change_valid,
  output [9:0]   skew_fill,
  output [9:0]   fill_target
);

  wire         word_valid;
  wire [127:0] word_data;
  wire         word_mark;
  wire [6:0]   word_mark_bit;
  wire         slot_valid;
  wire [7:0]   slot_column;
  wire         word_enable;
  wire         start_run;
  wire         running;
  wire         target_set;
  wire [16:0]  target_fine;

  // FRAMING TO MARKERS
  sink_front front (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .odu_rx_valid    (odu_rx_valid),
    .odu_rx_data     (odu_rx_data),
    .marker_spacing  (marker_spacing),
    .bip_clear       (bip_clear),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_mark       (word_mark),
    .word_mark_bit   (word_mark_bit),
    .slot_valid      (slot_valid),
    .slot_column     (slot_column),
    .in_frame        (in_frame),
    .block_lock      (block_lock),
    .am_lock         (am_lock),
    .oof_event       (oof_event),
    .block_lock_lost (block_lock_lost),
    .am_lock_lost    (am_lock_lost),
    .rx_overhead     (rx_overhead),
    .bip_errors      (bip_errors)
  );

  // MARKER LOCK LEAD
  // The marker that completes the lock is tagged in the cycle that am_lock rises, and deskew
  // control answers with SEEK one registered cycle later. One stage here lets that marker be recorded.
  reg          delayed_valid;
  reg  [127:0] delayed_data;
  reg          delayed_mark;
  reg  [6:0]   delayed_mark_bit;
  reg          delayed_slot;
  reg  [7:0]   delayed_column;
  wire         delay_clk;

  clock_gate delay_gate (
    .clk         (clk),
    .enable      (word_valid | rst),
    .test_enable (test_mode),
    .gated_clk   (delay_clk)
  );

  always @(posedge delay_clk) begin
    if (rst) begin
      delayed_data <= 128'd0;
      delayed_mark_bit <= 7'd0;
    end else begin
      delayed_data <= word_data;
      delayed_mark_bit <= word_mark_bit;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      delayed_valid <= 1'b0;
      delayed_mark <= 1'b0;
      delayed_slot <= 1'b0;
      delayed_column <= 8'd0;
    end else begin
      delayed_valid <= word_valid;
      delayed_mark <= word_valid & word_mark;
      delayed_slot <= slot_valid;
      delayed_column <= slot_column;
    end
  end

  // SKEW BUFFER
  skew_buffer buffer (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .word_valid    (delayed_valid),
    .word_data     (delayed_data),
    .word_mark     (delayed_mark),
    .word_mark_bit (delayed_mark_bit),
    .slot_valid    (delayed_slot),
    .slot_column   (delayed_column),
    .dk_mode       (dk_mode),
    .word_enable   (word_enable),
    .group_sample  (group_sample),
    .group_apply   (group_apply),
    .change_floor  (change_floor),
    .join_start    (join_start),
    .start_run     (start_run),
    .running       (running),
    .held          (held),
    .ctx_valid     (ctx_valid),
    .ctx_data      (ctx_data),
    .marker_exit   (marker_exit),
    .marker_next   (marker_next),
    .deskew_error  (deskew_error),
    .overflow      (overflow),
    .underrun      (underrun),
    .behind        (behind),
    .marker_write  (marker_write),
    .skew_change   (skew_change),
    .change_valid  (change_valid),
    .fill          (skew_fill),
    .fill_target   (fill_target),
    .target_set    (target_set),
    .target_fine   (target_fine)
  );

  // CLIENT RATE
  sink_rate_loop rate_loop (
    .clk         (clk),
    .rst         (rst),
    .running     (running),
    .start_run   (start_run),
    .target_set  (target_set),
    .fill        (skew_fill),
    .fill_target (target_fine),
    .kp_shift    (kp_shift),
    .ki_shift     (ki_shift),
    .follow       (follow),
    .follow_phase (follow_phase),
    .ctx_freq     (ctx_freq),
    .word_enable  (word_enable),
    .phase        (nco_phase)
  );

endmodule
