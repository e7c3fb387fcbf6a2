// Four-member FlexE to ODUflex BMP mapper, demapper and deskew block.
module fiddlehead_bmp #(
  parameter MEMBERS = 4
) (
  input          core_clk,
  input          core_rst_n,
  input          reg_clk,
  input          reg_rst_n,
  input          reg_req,
  input          reg_we,
  input  [15:0]  reg_addr,
  input  [31:0]  reg_wdata,
  output         reg_ack,
  output [31:0]  reg_rdata,
  input          mrx_clk0,
  input          mrx_rst_n0,
  input          mrx_valid0,
  input  [127:0] mrx_data0,
  output         ctx_valid0,
  output [127:0] ctx_data0,
  output [23:0]  ctx_freq0,
  input          mrx_clk1,
  input          mrx_rst_n1,
  input          mrx_valid1,
  input  [127:0] mrx_data1,
  output         ctx_valid1,
  output [127:0] ctx_data1,
  output [23:0]  ctx_freq1,
  input          mrx_clk2,
  input          mrx_rst_n2,
  input          mrx_valid2,
  input  [127:0] mrx_data2,
  output         ctx_valid2,
  output [127:0] ctx_data2,
  output [23:0]  ctx_freq2,
  input          mrx_clk3,
  input          mrx_rst_n3,
  input          mrx_valid3,
  input  [127:0] mrx_data3,
  output         ctx_valid3,
  output [127:0] ctx_data3,
  output [23:0]  ctx_freq3,
  output         odu_tx_valid0,
  output [127:0] odu_tx_data0,
  input          odu_rx_valid0,
  input  [127:0] odu_rx_data0,
  output         odu_tx_valid1,
  output [127:0] odu_tx_data1,
  input          odu_rx_valid1,
  input  [127:0] odu_rx_data1,
  output         odu_tx_valid2,
  output [127:0] odu_tx_data2,
  input          odu_rx_valid2,
  input  [127:0] odu_rx_data2,
  output         odu_tx_valid3,
  output [127:0] odu_tx_data3,
  input          odu_rx_valid3,
  input  [127:0] odu_rx_data3,
  input          test_mode,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  localparam PORTS = 4;

  // PORT PACKING
  wire [PORTS-1:0]     mrx_clk;
  wire [PORTS-1:0]     mrx_rst_n;
  wire [PORTS-1:0]     mrx_valid;
  wire [PORTS*128-1:0] mrx_data;
  wire [PORTS-1:0]     odu_rx_valid;
  wire [PORTS*128-1:0] odu_rx_data;
  wire [PORTS-1:0]     ctx_valid;
  wire [PORTS*128-1:0] ctx_data;
  wire [PORTS*24-1:0]  ctx_freq;
  wire [PORTS-1:0]     odu_tx_valid;
  wire [PORTS*128-1:0] odu_tx_data;

  assign mrx_clk = {mrx_clk3, mrx_clk2, mrx_clk1, mrx_clk0};
  assign mrx_rst_n = {mrx_rst_n3, mrx_rst_n2, mrx_rst_n1, mrx_rst_n0};
  assign mrx_valid = {mrx_valid3, mrx_valid2, mrx_valid1, mrx_valid0};
  assign mrx_data = {mrx_data3, mrx_data2, mrx_data1, mrx_data0};
  assign odu_rx_valid = {odu_rx_valid3, odu_rx_valid2, odu_rx_valid1, odu_rx_valid0};
  assign odu_rx_data = {odu_rx_data3, odu_rx_data2, odu_rx_data1, odu_rx_data0};

  assign ctx_valid0 = ctx_valid[0];
  assign ctx_data0 = ctx_data[0 +: 128];
  assign ctx_freq0 = ctx_freq[0 +: 24];
  assign odu_tx_valid0 = odu_tx_valid[0];
  assign odu_tx_data0 = odu_tx_data[0 +: 128];
  assign ctx_valid1 = ctx_valid[1];
  assign ctx_data1 = ctx_data[128 +: 128];
  assign ctx_freq1 = ctx_freq[24 +: 24];
  assign odu_tx_valid1 = odu_tx_valid[1];
  assign odu_tx_data1 = odu_tx_data[128 +: 128];
  assign ctx_valid2 = ctx_valid[2];
  assign ctx_data2 = ctx_data[256 +: 128];
  assign ctx_freq2 = ctx_freq[48 +: 24];
  assign odu_tx_valid2 = odu_tx_valid[2];
  assign odu_tx_data2 = odu_tx_data[256 +: 128];
  assign ctx_valid3 = ctx_valid[3];
  assign ctx_data3 = ctx_data[384 +: 128];
  assign ctx_freq3 = ctx_freq[72 +: 24];
  assign odu_tx_valid3 = odu_tx_valid[3];
  assign odu_tx_data3 = odu_tx_data[384 +: 128];

  // Chains are stitched after synthesis
  assign scan_out = 16'b0;

  // RESETS
  wire core_rst;
  wire reg_rst;

  reset_sync core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst      (core_rst)
  );

  reset_sync reg_reset (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .rst      (reg_rst)
  );

  // REGISTER PORT
  wire req_level;
  wire req_we;
  wire [15:0] req_addr;
  wire [31:0] req_wdata;
  wire ack_level;
  wire [31:0] ack_rdata;

  reg_port register_port (
    .clk       (reg_clk),
    .rst       (reg_rst),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .req_level (req_level),
    .req_we    (req_we),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .ack_level (ack_level),
    .ack_rdata (ack_rdata)
  );

  // CONFIGURATION AND STATUS
  wire [19:0] marker_spacing;
  wire [7:0] deskew_window;
  wire [MEMBERS-1:0] member_enable;
  wire [MEMBERS*6-1:0] src_kp_shift;
  wire [MEMBERS*6-1:0] src_ki_shift;
  wire [MEMBERS*6-1:0] sink_kp_shift;
  wire [MEMBERS*6-1:0] sink_ki_shift;
  wire [MEMBERS*128-1:0] tx_overhead;
  wire [MEMBERS-1:0] bip_clear;
  wire group_running;
  wire [MEMBERS-1:0] held;
  wire [MEMBERS-1:0] running;
  wire [MEMBERS-1:0] am_lock;
  wire [MEMBERS-1:0] in_frame;
  wire [MEMBERS-1:0] block_lock;
  wire [MEMBERS*2-1:0] dk_mode;
  wire [MEMBERS*2-1:0] fifo_state;
  wire [MEMBERS*7-1:0] fifo_fill;
  wire [MEMBERS*32-1:0] integrator_high;
  wire [MEMBERS*128-1:0] rx_overhead;
  wire [MEMBERS*32-1:0] bip_errors;
  wire [MEMBERS*10-1:0] skew_fill;
  wire [MEMBERS*10-1:0] fill_target;
  wire [MEMBERS-1:0] deskew_error;
  wire [MEMBERS-1:0] window_miss;
  wire [MEMBERS-1:0] overflow;
  wire [MEMBERS-1:0] underrun;
  wire [MEMBERS-1:0] late_join;
  wire reacquire;
  wire [MEMBERS-1:0] oof_event;
  wire [MEMBERS-1:0] block_lock_lost;
  wire [MEMBERS-1:0] am_lock_lost;
  wire [MEMBERS-1:0] fifo_underrun;
  wire [MEMBERS-1:0] fifo_overflow;
  wire [MEMBERS-1:0] fifo_write_overflow;
  wire [MEMBERS-1:0] marker_exit;
  wire [MEMBERS-1:0] marker_next;
  wire [MEMBERS*24-1:0] nco_phase;
  wire [MEMBERS-1:0] join_start;
  wire               follow;
  wire [23:0]        follow_phase;
  wire [MEMBERS*9-1:0] behind;
  wire [MEMBERS-1:0] marker_write;
  wire [MEMBERS*18-1:0] skew_change;
  wire [MEMBERS-1:0] change_valid;
  wire group_sample;
  wire [MEMBERS-1:0] group_apply;
  wire [17:0] change_floor;

  reg_file #(
    .MEMBERS (MEMBERS)
  ) registers (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .test_mode           (test_mode),
    .req_level           (req_level),
    .req_we              (req_we),
    .req_addr            (req_addr),
    .req_wdata           (req_wdata),
    .ack_level           (ack_level),
    .ack_rdata           (ack_rdata),
    .marker_spacing      (marker_spacing),
    .deskew_window       (deskew_window),
    .member_enable       (member_enable),
    .src_kp_shift        (src_kp_shift),
    .src_ki_shift        (src_ki_shift),
    .sink_kp_shift       (sink_kp_shift),
    .sink_ki_shift       (sink_ki_shift),
    .tx_overhead         (tx_overhead),
    .bip_clear           (bip_clear),
    .group_running       (group_running),
    .held                (held),
    .running             (running),
    .am_lock             (am_lock),
    .in_frame            (in_frame),
    .block_lock          (block_lock),
    .dk_mode             (dk_mode),
    .fifo_state          (fifo_state),
    .fifo_fill           (fifo_fill),
    .integrator_high     (integrator_high),
    .rx_overhead         (rx_overhead),
    .bip_errors          (bip_errors),
    .skew_fill           (skew_fill),
    .fill_target         (fill_target),
    .ctx_freq            (ctx_freq),
    .deskew_error        (deskew_error),
    .window_miss         (window_miss),
    .overflow            (overflow),
    .underrun            (underrun),
    .late_join           (late_join),
    .reacquire           (reacquire),
    .oof_event           (oof_event),
    .block_lock_lost     (block_lock_lost),
    .am_lock_lost        (am_lock_lost),
    .fifo_underrun       (fifo_underrun),
    .fifo_overflow       (fifo_overflow),
    .fifo_write_overflow (fifo_write_overflow)
  );

  // DESKEW
  deskew_control #(
    .MEMBERS (MEMBERS)
  ) deskew (
    .clk               (core_clk),
    .rst               (core_rst),
    .member_enable     (member_enable),
    .am_lock           (am_lock),
    .held              (held),
    .marker_exit       (marker_exit),
    .marker_next       (marker_next),
    .nco_phase         (nco_phase),
    .deskew_error      (deskew_error),
    .overflow          (overflow),
    .underrun          (underrun),
    .behind            (behind),
    .marker_write      (marker_write),
    .skew_change       (skew_change),
    .change_valid      (change_valid),
    .window            (deskew_window),
    .group_sample      (group_sample),
    .group_apply       (group_apply),
    .change_floor      (change_floor),
    .dk_mode           (dk_mode),
    .group_running     (group_running),
    .running           (running),
    .join_start        (join_start),
    .follow            (follow),
    .follow_phase      (follow_phase),
    .window_miss_event (window_miss),
    .late_join_event   (late_join),
    .reacquire_event   (reacquire)
  );

  // MEMBERS
  genvar member;

  generate
    for (member = 0; member < MEMBERS; member = member + 1) begin : lane
      source_member source (
        .core_clk             (core_clk),
        .core_rst             (core_rst),
        .mrx_clk              (mrx_clk[member]),
        .mrx_rst_n            (mrx_rst_n[member]),
        .test_mode            (test_mode),
        .mrx_valid            (mrx_valid[member]),
        .mrx_data             (mrx_data[member*128 +: 128]),
        .odu_tx_valid         (odu_tx_valid[member]),
        .odu_tx_data          (odu_tx_data[member*128 +: 128]),
        .kp_shift             (src_kp_shift[member*6 +: 6]),
        .ki_shift             (src_ki_shift[member*6 +: 6]),
        .tx_overhead          (tx_overhead[member*128 +: 128]),
        .fifo_fill            (fifo_fill[member*7 +: 7]),
        .fifo_state           (fifo_state[member*2 +: 2]),
        .integrator_high      (integrator_high[member*32 +: 32]),
        .underrun_event       (fifo_underrun[member]),
        .overflow_event       (fifo_overflow[member]),
        .write_overflow_event (fifo_write_overflow[member])
      );

      sink_member sink (
        .clk             (core_clk),
        .rst             (core_rst),
        .test_mode       (test_mode),
        .odu_rx_valid    (odu_rx_valid[member]),
        .odu_rx_data     (odu_rx_data[member*128 +: 128]),
        .ctx_valid       (ctx_valid[member]),
        .ctx_data        (ctx_data[member*128 +: 128]),
        .ctx_freq        (ctx_freq[member*24 +: 24]),
        .marker_spacing  (marker_spacing),
        .kp_shift        (sink_kp_shift[member*6 +: 6]),
        .ki_shift        (sink_ki_shift[member*6 +: 6]),
        .bip_clear       (bip_clear[member]),
        .dk_mode         (dk_mode[member*2 +: 2]),
        .group_sample    (group_sample),
        .group_apply     (group_apply[member]),
        .change_floor    (change_floor),
        .join_start      (join_start[member]),
        .follow          (follow),
        .follow_phase    (follow_phase),
        .held            (held[member]),
        .marker_exit     (marker_exit[member]),
        .marker_next     (marker_next[member]),
        .nco_phase       (nco_phase[member*24 +: 24]),
        .deskew_error    (deskew_error[member]),
        .overflow        (overflow[member]),
        .underrun        (underrun[member]),
        .behind          (behind[member*9 +: 9]),
        .marker_write    (marker_write[member]),
        .skew_change     (skew_change[member*18 +: 18]),
        .change_valid    (change_valid[member]),
        .in_frame        (in_frame[member]),
        .block_lock      (block_lock[member]),
        .am_lock         (am_lock[member]),
        .oof_event       (oof_event[member]),
        .block_lock_lost (block_lock_lost[member]),
        .am_lock_lost    (am_lock_lost[member]),
        .rx_overhead     (rx_overhead[member*128 +: 128]),
        .bip_errors      (bip_errors[member*32 +: 32]),
        .skew_fill       (skew_fill[member*10 +: 10]),
        .fill_target     (fill_target[member*10 +: 10])
      );
    end

    // Port sets beyond MEMBERS stay quiet
    for (member = MEMBERS; member < PORTS; member = member + 1) begin : spare
      assign odu_tx_valid[member] = 1'b0;
      assign odu_tx_data[member*128 +: 128] = 128'b0;
      assign ctx_valid[member] = 1'b0;
      assign ctx_data[member*128 +: 128] = 128'b0;
      assign ctx_freq[member*24 +: 24] = 24'b0;
    end
  endgenerate

endmodule
