// Receive front of one member, from the container port to the marker-tagged word stream.
module sink_front (
  input          clk,
  input          rst,
  input          test_mode,
  input          odu_rx_valid,
  input  [127:0] odu_rx_data,
  input  [19:0]  marker_spacing,
  input          bip_clear,
  output         word_valid,
  output [127:0] word_data,
  output         word_mark,
  output [6:0]   word_mark_bit,
  output         slot_valid,
  output [7:0]   slot_column,
  output         in_frame,
  output         block_lock,
  output         am_lock,
  output         oof_event,
  output         block_lock_lost,
  output         am_lock_lost,
  output [127:0] rx_overhead,
  output [31:0]  bip_errors
);

  // FRAME ALIGNMENT
  wire         framed_valid;
  wire [127:0] framed_data;
  wire [1:0]   framed_row;
  wire [7:0]   framed_column;

  odu_framer framer (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .odu_rx_valid (odu_rx_valid),
    .odu_rx_data  (odu_rx_data),
    .out_valid    (framed_valid),
    .out_data     (framed_data),
    .out_row      (framed_row),
    .out_column   (framed_column),
    .in_frame     (in_frame),
    .oof_event    (oof_event),
    .rx_overhead  (rx_overhead)
  );

  // BIP-8 CHECK
  bip_check parity_check (
    .clk         (clk),
    .rst         (rst),
    .word_valid  (framed_valid),
    .word_data   (framed_data),
    .word_row    (framed_row),
    .word_column (framed_column),
    .in_frame    (in_frame),
    .error_clear (bip_clear),
    .error_count (bip_errors)
  );

  // PAYLOAD COLUMNS
  wire         payload_valid;
  wire [127:0] payload_data;

  payload_extract payload_select (
    .word_valid    (framed_valid),
    .word_data     (framed_data),
    .word_column   (framed_column),
    .payload_valid (payload_valid),
    .payload_data  (payload_data)
  );

  // CONTAINER SLOTS
  // Every container word slot, the overhead column's included, with its column, delayed by
  // the two cycles that marker detection adds to the member words
  reg  [1:0]   slot_stage_valid;
  reg  [15:0]  slot_stage_column;

  always @(posedge clk) begin
    if (rst) begin
      slot_stage_valid  <= 2'd0;
      slot_stage_column <= 16'd0;
    end else begin
      slot_stage_valid  <= {slot_stage_valid[0], framed_valid};
      slot_stage_column <= {slot_stage_column[7:0], framed_column};
    end
  end

  assign slot_valid  = slot_stage_valid[1];
  assign slot_column = slot_stage_column[15:8];

  // BLOCK LOCK
  wire         block_valid;
  wire [127:0] block_data;
  wire [6:0]   block_start;

  block_lock block_sync (
    .clk         (clk),
    .rst         (rst),
    .in_frame    (in_frame),
    .word_valid  (payload_valid),
    .word_data   (payload_data),
    .out_valid   (block_valid),
    .out_data    (block_data),
    .block_start (block_start),
    .locked      (block_lock),
    .lock_lost   (block_lock_lost)
  );

  // MARKER DETECTION
  am_detect marker_detect (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .block_lock     (block_lock),
    .marker_spacing (marker_spacing),
    .word_valid     (block_valid),
    .word_data      (block_data),
    .block_start    (block_start),
    .out_valid      (word_valid),
    .out_data       (word_data),
    .out_mark       (word_mark),
    .out_mark_bit   (word_mark_bit),
    .am_lock        (am_lock),
    .lock_lost      (am_lock_lost)
  );

endmodule
