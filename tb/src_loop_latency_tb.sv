`timescale 1ns/1ps

module src_loop_latency_tb;

  // Edges from the capture in the first synchronizer flop to the first NCO accumulation with
  // the new increment. The increment register itself changes one edge earlier.
  localparam int LIMIT = 8;
  localparam int TRIALS = 16;
  localparam int WAIT_EDGES = 64;

  localparam real CORE_HALF = 0.470588;
  localparam real MEMBER_HALF = 0.620606;

  // CLOCKS
  logic core_clk = 1'b0;
  logic mrx_clk = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(MEMBER_HALF) mrx_clk = ~mrx_clk;

  // STIMULUS
  logic         core_rst = 1'b1;
  logic         mrx_rst_n = 1'b0;
  logic         mrx_valid = 1'b0;
  logic [127:0] mrx_data = 128'd0;
  logic         withhold = 1'b0;
  logic [5:0]   kp_shift = 6'd32;
  logic [5:0]   ki_shift = 6'd14;

  always @(posedge mrx_clk)
    mrx_data <= mrx_data + 128'd1;

  // TWO SOURCE MEMBERS
  // Both see the same clocks and words, except that the stepped copy misses one word. Its
  // write pointer then falls one behind, and the first register where the copies differ marks
  // how far the step has travelled.
  wire         reference_tx_valid;
  wire [127:0] reference_tx_data;
  wire [6:0]   reference_fill;
  wire [1:0]   reference_state;
  wire [31:0]  reference_integrator;
  wire         reference_underrun;
  wire         reference_overflow;
  wire         reference_write_overflow;

  wire         stepped_tx_valid;
  wire [127:0] stepped_tx_data;
  wire [6:0]   stepped_fill;
  wire [1:0]   stepped_state;
  wire [31:0]  stepped_integrator;
  wire         stepped_underrun;
  wire         stepped_overflow;
  wire         stepped_write_overflow;

  source_member reference (
    .core_clk             (core_clk),
    .core_rst             (core_rst),
    .mrx_clk              (mrx_clk),
    .mrx_rst_n            (mrx_rst_n),
    .test_mode            (1'b0),
    .mrx_valid            (mrx_valid),
    .mrx_data             (mrx_data),
    .odu_tx_valid         (reference_tx_valid),
    .odu_tx_data          (reference_tx_data),
    .kp_shift             (kp_shift),
    .ki_shift             (ki_shift),
    .tx_overhead          (128'd0),
    .fifo_fill            (reference_fill),
    .fifo_state           (reference_state),
    .integrator_high      (reference_integrator),
    .underrun_event       (reference_underrun),
    .overflow_event       (reference_overflow),
    .write_overflow_event (reference_write_overflow)
  );

  source_member stepped (
    .core_clk             (core_clk),
    .core_rst             (core_rst),
    .mrx_clk              (mrx_clk),
    .mrx_rst_n            (mrx_rst_n),
    .test_mode            (1'b0),
    .mrx_valid            (mrx_valid & ~withhold),
    .mrx_data             (mrx_data),
    .odu_tx_valid         (stepped_tx_valid),
    .odu_tx_data          (stepped_tx_data),
    .kp_shift             (kp_shift),
    .ki_shift             (ki_shift),
    .tx_overhead          (128'd0),
    .fifo_fill            (stepped_fill),
    .fifo_state           (stepped_state),
    .integrator_high      (stepped_integrator),
    .underrun_event       (stepped_underrun),
    .overflow_event       (stepped_overflow),
    .write_overflow_event (stepped_write_overflow)
  );

  // PROBES
  wire [6:0] reference_first_flop = {
    reference.fifo.pointer_crossing[6].write_pointer_bit.stage1,
    reference.fifo.pointer_crossing[5].write_pointer_bit.stage1,
    reference.fifo.pointer_crossing[4].write_pointer_bit.stage1,
    reference.fifo.pointer_crossing[3].write_pointer_bit.stage1,
    reference.fifo.pointer_crossing[2].write_pointer_bit.stage1,
    reference.fifo.pointer_crossing[1].write_pointer_bit.stage1,
    reference.fifo.pointer_crossing[0].write_pointer_bit.stage1
  };

  wire [6:0] stepped_first_flop = {
    stepped.fifo.pointer_crossing[6].write_pointer_bit.stage1,
    stepped.fifo.pointer_crossing[5].write_pointer_bit.stage1,
    stepped.fifo.pointer_crossing[4].write_pointer_bit.stage1,
    stepped.fifo.pointer_crossing[3].write_pointer_bit.stage1,
    stepped.fifo.pointer_crossing[2].write_pointer_bit.stage1,
    stepped.fifo.pointer_crossing[1].write_pointer_bit.stage1,
    stepped.fifo.pointer_crossing[0].write_pointer_bit.stage1
  };

  wire [6:0]  reference_pointer = reference.fifo.write_pointer;
  wire [6:0]  stepped_pointer = stepped.fifo.write_pointer;
  wire [6:0]  reference_gray = reference.fifo.write_gray;
  wire [6:0]  stepped_gray = stepped.fifo.write_gray;
  wire [47:0] reference_increment = reference.rate_loop.increment;
  wire [47:0] stepped_increment = stepped.rate_loop.increment;
  wire [47:0] reference_accumulator = reference.rate_loop.oscillator.accumulator;
  wire [47:0] stepped_accumulator = stepped.rate_loop.oscillator.accumulator;

  // EDGE COUNT
  int  core_edge = 0;
  real core_edge_time = 0.0;
  real member_edge_time = 0.0;

  always @(posedge core_clk) begin
    core_edge <= core_edge + 1;
    core_edge_time = $realtime;
  end

  always @(posedge mrx_clk)
    member_edge_time = $realtime;

  // DIVERGENCE MONITORS
  // Core-side registers are compared at the falling edge, after every flop of the rising edge.
  logic armed = 1'b0;
  int   capture_edge;
  int   increment_edge;
  int   accumulator_edge;
  real  capture_time;
  real  write_time;
  logic pointer_split;
  logic [6:0] split_reference_pointer;
  logic [6:0] split_stepped_pointer;
  logic [6:0] split_gray_bits;

  always @(negedge mrx_clk) begin
    if (armed && !pointer_split && reference_pointer != stepped_pointer) begin
      pointer_split = 1'b1;
      write_time = member_edge_time;
      split_reference_pointer = reference_pointer;
      split_stepped_pointer = stepped_pointer;
      split_gray_bits = reference_gray ^ stepped_gray;
    end
  end

  always @(negedge core_clk) begin
    if (armed) begin
      if (capture_edge < 0 && reference_first_flop != stepped_first_flop) begin
        capture_edge = core_edge;
        capture_time = core_edge_time;
      end
      if (increment_edge < 0 && reference_increment != stepped_increment)
        increment_edge = core_edge;
      if (accumulator_edge < 0 && reference_accumulator != stepped_accumulator)
        accumulator_edge = core_edge;
    end
  end

  // CHECKS
  int failures = 0;
  int worst = 0;
  int worst_increment = 0;
  int phase_bins = 0;

  task automatic fail(input string message);
    failures++;
    $display("FAIL: %s", message);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // TRIAL
  // One trial resets both copies, lets the FIFO reach RUN, settles the loop and withholds the
  // word that would take the stepped copy's pointer from step_pointer to step_pointer + 1. The
  // member reset lasts hold member cycles, which sets where the step falls in the core period.
  task automatic trial(input int number, input logic [6:0] step_pointer, input logic [5:0] kp,
                       input logic [5:0] ki, input int hold);
    int  guard;
    int  latency;
    int  quarter;
    real delay;

    kp_shift = kp;
    ki_shift = ki;

    // reset both sides
    armed = 1'b0;
    mrx_valid = 1'b0;
    core_rst = 1'b1;
    mrx_rst_n = 1'b0;
    repeat (hold) @(posedge mrx_clk);
    core_cycles(34);
    @(negedge core_clk);
    core_rst = 1'b0;
    @(negedge mrx_clk);
    mrx_rst_n = 1'b1;
    mrx_valid = 1'b1;

    // reach RUN and settle
    guard = 0;
    while (reference_state != 2'd2 && guard < 2000) begin
      core_cycles(1);
      guard++;
    end
    if (reference_state != 2'd2) begin
      fail($sformatf("trial %0d: FIFO not in RUN after 2000 core cycles", number));
      return;
    end
    core_cycles(200);

    // wait for the pointer before the step
    guard = 0;
    @(negedge mrx_clk);
    while (reference_pointer != step_pointer - 7'd1 && guard < 300) begin
      @(negedge mrx_clk);
      guard++;
    end
    if (reference_pointer != step_pointer - 7'd1) begin
      fail($sformatf("trial %0d: write pointer never reached %0d", number, step_pointer - 7'd1));
      return;
    end

    if (reference_first_flop != stepped_first_flop || reference_increment != stepped_increment ||
        reference_accumulator != stepped_accumulator || reference_state != stepped_state) begin
      fail($sformatf("trial %0d: the copies differ before the step", number));
      return;
    end

    // withhold one word
    capture_edge = -1;
    increment_edge = -1;
    accumulator_edge = -1;
    pointer_split = 1'b0;
    armed = 1'b1;
    withhold = 1'b1;
    @(negedge mrx_clk);
    withhold = 1'b0;

    guard = 0;
    while (accumulator_edge < 0 && guard < 4 * WAIT_EDGES) begin
      core_cycles(1);
      guard++;
    end
    @(negedge core_clk);
    armed = 1'b0;

    if (!pointer_split) begin
      fail($sformatf("trial %0d: the write pointers never split", number));
      return;
    end
    if (split_stepped_pointer != step_pointer || split_reference_pointer != step_pointer + 7'd1) begin
      fail($sformatf("trial %0d: step at pointer %0d/%0d, expected %0d", number,
                     split_reference_pointer, split_stepped_pointer, step_pointer));
      return;
    end
    if (capture_edge < 0) begin
      fail($sformatf("trial %0d: no first synchronizer flop captured the step", number));
      return;
    end
    if (increment_edge < 0 || increment_edge - capture_edge > WAIT_EDGES) begin
      fail($sformatf("trial %0d: the increment did not change within %0d edges of the capture",
                     number, WAIT_EDGES));
      return;
    end
    if (accumulator_edge < 0) begin
      fail($sformatf("trial %0d: the NCO did not take the new increment", number));
      return;
    end

    latency = accumulator_edge - capture_edge;
    delay = capture_time - write_time;
    quarter = int'($floor(delay / (2.0 * CORE_HALF) * 4.0));
    phase_bins |= 1 << (quarter > 3 ? 3 : quarter);
    if (latency > worst)
      worst = latency;
    if (increment_edge - capture_edge > worst_increment)
      worst_increment = increment_edge - capture_edge;

    $display("trial %2d: pointer %3d to %3d (Gray bits %b), kp %0d ki %0d, captured %0.3f ns after the write, increment changed at edge %0d, NCO added it at edge %0d",
             number, step_pointer, step_pointer + 7'd1, split_gray_bits, kp, ki, delay,
             increment_edge - capture_edge, latency);

    if (increment_edge - capture_edge > LIMIT - 1)
      fail($sformatf("trial %0d: increment changed at edge %0d after the capture, limit %0d",
                     number, increment_edge - capture_edge, LIMIT - 1));
    if (latency > LIMIT)
      fail($sformatf("trial %0d: latency %0d core_clk cycles, limit %0d", number, latency, LIMIT));
    if (accumulator_edge != increment_edge + 1)
      fail($sformatf("trial %0d: the NCO took the increment %0d edges after it changed",
                     number, accumulator_edge - increment_edge));
  endtask

  // POINTER PHASES
  // The first eight steps flip each Gray bit in turn (pointer 127 wraps to 0), the rest are
  // spread over the pointer range. The reset lengths differ so that the member edge falls at a
  // different point of the core period in each trial, and +phase=N lengthens them all.
  logic [6:0] pointers [TRIALS] = '{7'd0, 7'd1, 7'd3, 7'd7, 7'd15, 7'd31, 7'd63, 7'd127,
                                    7'd13, 7'd26, 7'd39, 7'd52, 7'd65, 7'd78, 7'd91, 7'd104};

  int phase = 0;

  initial begin
    void'($value$plusargs("phase=%d", phase));
    for (int number = 0; number < TRIALS; number++) begin
      case (number % 4)
        0, 1: trial(number, pointers[number], 6'd32, 6'd14, 20 + 3 * number + phase);
        2: trial(number, pointers[number], 6'd0, 6'd0, 20 + 3 * number + phase);
        default: trial(number, pointers[number], 6'd24, 6'd8, 20 + 3 * number + phase);
      endcase
    end

    if (phase_bins != 4'b1111)
      fail($sformatf("the capture delays missed a quarter of the core period (bins %b)", phase_bins));

    if (failures != 0) begin
      $display("FAIL: src_loop_latency %0d failures, worst latency %0d core_clk cycles, limit %0d",
               failures, worst, LIMIT);
      $fatal(1);
    end
    $display("PASS: src_loop_latency %0d trials, latency %0d core_clk cycles from the first synchronizer flop to the NCO (increment register at edge %0d), limit %0d",
             TRIALS, worst, worst_increment, LIMIT);
    $finish;
  end

  // WATCHDOG
  initial begin
    #200000;
    $display("FAIL: src_loop_latency timed out");
    $fatal(1);
  end

endmodule
