// Reset from an all-unknown state, then watch the control outputs for unknown values.
`timescale 1ns/1ps

`define WATCH(index, clock, signal) \
  always @(negedge clock) \
    if (watching) begin \
      checks[index] = checks[index] + 1; \
      if (^(signal) === 1'bx) begin \
        if (unknown[index] == 0) \
          first[index] = $realtime; \
        unknown[index] = unknown[index] + 1; \
      end \
    end

`define REPORT(index, name) \
  if (checks[index] == 0) \
    $display("FAIL four_state %0s was never checked", name); \
  else if (unknown[index]) \
    $display("FAIL four_state %0s unknown in %0d of %0d cycles, first at %0.3f ns", name, unknown[index], checks[index], first[index]); \
  else \
    $display("PASS four_state %0s known in all %0d cycles after reset", name, checks[index]);

module four_state_tb;

  localparam real CORE_PERIOD = 0.941176;
  localparam real MEMBER_PERIOD = 1.241088;
  localparam real REGISTER_PERIOD = 4.0;
  localparam integer CORE_RESET_CYCLES = 32;
  localparam integer MEMBER_RESET_CYCLES = 16;
  localparam integer REGISTER_RESET_CYCLES = 8;
  localparam integer WATCHED_CYCLES = 2000;
  localparam integer SIGNALS = 14;

  // CLOCKS

  reg core_clk = 1'b0;
  reg reg_clk = 1'b0;
  reg mrx_clk0 = 1'b0;
  reg mrx_clk1 = 1'b0;
  reg mrx_clk2 = 1'b0;
  reg mrx_clk3 = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(REGISTER_PERIOD / 2) reg_clk = ~reg_clk;

  // The member clocks start at different phases, as independent PHYs would.
  initial begin
    #0.11 forever #(MEMBER_PERIOD / 2) mrx_clk0 = ~mrx_clk0;
  end
  initial begin
    #0.29 forever #(MEMBER_PERIOD / 2) mrx_clk1 = ~mrx_clk1;
  end
  initial begin
    #0.47 forever #(MEMBER_PERIOD / 2) mrx_clk2 = ~mrx_clk2;
  end
  initial begin
    #0.53 forever #(MEMBER_PERIOD / 2) mrx_clk3 = ~mrx_clk3;
  end

  // RESETS AT THEIR MINIMUM LENGTHS

  reg core_rst_n = 1'b0;
  reg reg_rst_n = 1'b0;
  reg mrx_rst_n0 = 1'b0;
  reg mrx_rst_n1 = 1'b0;
  reg mrx_rst_n2 = 1'b0;
  reg mrx_rst_n3 = 1'b0;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk) core_rst_n = 1'b1;
  end
  initial begin
    repeat (REGISTER_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk) reg_rst_n = 1'b1;
  end
  initial begin
    repeat (MEMBER_RESET_CYCLES) @(posedge mrx_clk0);
    @(negedge mrx_clk0) mrx_rst_n0 = 1'b1;
  end
  initial begin
    repeat (MEMBER_RESET_CYCLES) @(posedge mrx_clk1);
    @(negedge mrx_clk1) mrx_rst_n1 = 1'b1;
  end
  initial begin
    repeat (MEMBER_RESET_CYCLES) @(posedge mrx_clk2);
    @(negedge mrx_clk2) mrx_rst_n2 = 1'b1;
  end
  initial begin
    repeat (MEMBER_RESET_CYCLES) @(posedge mrx_clk3);
    @(negedge mrx_clk3) mrx_rst_n3 = 1'b1;
  end

  // DESIGN, WITH QUIET INPUTS AND NO REGISTER ACCESS

  wire         odu_tx_valid0, odu_tx_valid1, odu_tx_valid2, odu_tx_valid3;
  wire [127:0] odu_tx_data0, odu_tx_data1, odu_tx_data2, odu_tx_data3;
  wire         ctx_valid0, ctx_valid1, ctx_valid2, ctx_valid3;
  wire [127:0] ctx_data0, ctx_data1, ctx_data2, ctx_data3;
  wire [23:0]  ctx_freq0, ctx_freq1, ctx_freq2, ctx_freq3;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [15:0]  scan_out;

  fiddlehead_bmp dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (16'b0),
    .reg_wdata     (32'b0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .mrx_clk0      (mrx_clk0),
    .mrx_clk1      (mrx_clk1),
    .mrx_clk2      (mrx_clk2),
    .mrx_clk3      (mrx_clk3),
    .mrx_rst_n0    (mrx_rst_n0),
    .mrx_rst_n1    (mrx_rst_n1),
    .mrx_rst_n2    (mrx_rst_n2),
    .mrx_rst_n3    (mrx_rst_n3),
    .mrx_valid0    (1'b0),
    .mrx_valid1    (1'b0),
    .mrx_valid2    (1'b0),
    .mrx_valid3    (1'b0),
    .mrx_data0     (128'b0),
    .mrx_data1     (128'b0),
    .mrx_data2     (128'b0),
    .mrx_data3     (128'b0),
    .odu_tx_valid0 (odu_tx_valid0),
    .odu_tx_valid1 (odu_tx_valid1),
    .odu_tx_valid2 (odu_tx_valid2),
    .odu_tx_valid3 (odu_tx_valid3),
    .odu_tx_data0  (odu_tx_data0),
    .odu_tx_data1  (odu_tx_data1),
    .odu_tx_data2  (odu_tx_data2),
    .odu_tx_data3  (odu_tx_data3),
    .odu_rx_valid0 (1'b0),
    .odu_rx_valid1 (1'b0),
    .odu_rx_valid2 (1'b0),
    .odu_rx_valid3 (1'b0),
    .odu_rx_data0  (128'b0),
    .odu_rx_data1  (128'b0),
    .odu_rx_data2  (128'b0),
    .odu_rx_data3  (128'b0),
    .ctx_valid0    (ctx_valid0),
    .ctx_valid1    (ctx_valid1),
    .ctx_valid2    (ctx_valid2),
    .ctx_valid3    (ctx_valid3),
    .ctx_data0     (ctx_data0),
    .ctx_data1     (ctx_data1),
    .ctx_data2     (ctx_data2),
    .ctx_data3     (ctx_data3),
    .ctx_freq0     (ctx_freq0),
    .ctx_freq1     (ctx_freq1),
    .ctx_freq2     (ctx_freq2),
    .ctx_freq3     (ctx_freq3),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'b0),
    .scan_out      (scan_out)
  );

  // WATCH AFTER THE LAST RESET ENDS

  reg watching = 1'b0;
  integer checks [0:SIGNALS-1];
  integer unknown [0:SIGNALS-1];
  real first [0:SIGNALS-1];
  integer index;

  initial begin
    for (index = 0; index < SIGNALS; index = index + 1) begin
      checks[index] = 0;
      unknown[index] = 0;
      first[index] = 0.0;
    end
  end

  `WATCH(0, core_clk, odu_tx_valid0)
  `WATCH(1, core_clk, odu_tx_valid1)
  `WATCH(2, core_clk, odu_tx_valid2)
  `WATCH(3, core_clk, odu_tx_valid3)
  `WATCH(4, core_clk, ctx_valid0)
  `WATCH(5, core_clk, ctx_valid1)
  `WATCH(6, core_clk, ctx_valid2)
  `WATCH(7, core_clk, ctx_valid3)
  `WATCH(8, core_clk, ctx_freq0)
  `WATCH(9, core_clk, ctx_freq1)
  `WATCH(10, core_clk, ctx_freq2)
  `WATCH(11, core_clk, ctx_freq3)
  `WATCH(12, reg_clk, reg_ack)
  `WATCH(13, core_clk, scan_out)

  // The check means something only if the outputs start unknown
  initial begin
    #(CORE_PERIOD / 4);
    index = (^odu_tx_valid0 === 1'bx) + (^ctx_valid0 === 1'bx) + (^ctx_freq0 === 1'bx) + (^reg_ack === 1'bx);
    if (index == 0)
      $display("FAIL four_state the outputs are known before any clock edge, so the state was initialised");
    else
      $display("NOTE four_state %0d of 4 sampled outputs are unknown before the first clock edge", index);
  end

  initial begin
    wait (core_rst_n && reg_rst_n && mrx_rst_n0 && mrx_rst_n1 && mrx_rst_n2 && mrx_rst_n3);
    $display("NOTE four_state every reset has ended at %0.3f ns", $realtime);
    watching = 1'b1;
    repeat (WATCHED_CYCLES) @(posedge core_clk);
    watching = 1'b0;
    `REPORT(0, "odu_tx_valid0")
    `REPORT(1, "odu_tx_valid1")
    `REPORT(2, "odu_tx_valid2")
    `REPORT(3, "odu_tx_valid3")
    `REPORT(4, "ctx_valid0")
    `REPORT(5, "ctx_valid1")
    `REPORT(6, "ctx_valid2")
    `REPORT(7, "ctx_valid3")
    `REPORT(8, "ctx_freq0")
    `REPORT(9, "ctx_freq1")
    `REPORT(10, "ctx_freq2")
    `REPORT(11, "ctx_freq3")
    `REPORT(12, "reg_ack")
    `REPORT(13, "scan_out")
    $display("FOUR STATE DONE");
    $finish;
  end

endmodule
