// Configuration, status and event registers in core_clk.
module reg_file #(
  parameter MEMBERS = 4
) (
  input                        clk,
  input                        rst,
  input                        test_mode,
  input                        req_level,
  input                        req_we,
  input      [15:0]            req_addr,
  input      [31:0]            req_wdata,
  output reg                   ack_level,
  output reg [31:0]            ack_rdata,
  output     [19:0]            marker_spacing,
  output     [7:0]             deskew_window,
  output     [MEMBERS-1:0]     member_enable,
  output     [MEMBERS*6-1:0]   src_kp_shift,
  output     [MEMBERS*6-1:0]   src_ki_shift,
  output     [MEMBERS*6-1:0]   sink_kp_shift,
  output     [MEMBERS*6-1:0]   sink_ki_shift,
  output     [MEMBERS*128-1:0] tx_overhead,
  output     [MEMBERS-1:0]     bip_clear,
  input                        group_running,
  input      [MEMBERS-1:0]     held,
  input      [MEMBERS-1:0]     running,
  input      [MEMBERS-1:0]     am_lock,
  input      [MEMBERS-1:0]     in_frame,
  input      [MEMBERS-1:0]     block_lock,
  input      [MEMBERS*2-1:0]   dk_mode,
  input      [MEMBERS*2-1:0]   fifo_state,
  input      [MEMBERS*7-1:0]   fifo_fill,
  input      [MEMBERS*32-1:0]  integrator_high,
  input      [MEMBERS*128-1:0] rx_overhead,
  input      [MEMBERS*32-1:0]  bip_errors,
  input      [MEMBERS*10-1:0]  skew_fill,
  input      [MEMBERS*10-1:0]  fill_target,
  input      [MEMBERS*24-1:0]  ctx_freq,
  input      [MEMBERS-1:0]     deskew_error,
  input      [MEMBERS-1:0]     window_miss,
  input      [MEMBERS-1:0]     overflow,
  input      [MEMBERS-1:0]     underrun,
  input      [MEMBERS-1:0]     late_join,
  input                        reacquire,
  input      [MEMBERS-1:0]     oof_event,
  input      [MEMBERS-1:0]     block_lock_lost,
  input      [MEMBERS-1:0]     am_lock_lost,
  input      [MEMBERS-1:0]     fifo_underrun,
  input      [MEMBERS-1:0]     fifo_overflow,
  input      [MEMBERS-1:0]     fifo_write_overflow
);

  localparam IDLE = 2'd0;
  localparam ACCESS = 2'd1;
  localparam READ = 2'd2;
  localparam ACKNOWLEDGE = 2'd3;

  localparam [31:0] IDENTITY = 32'h46420000 | MEMBERS;
  localparam [19:0] SPACING_RESET = 20'd168960;
  localparam [7:0]  WINDOW_RESET = 8'd8;
  localparam [5:0]  KP_RESET = 6'd32;
  localparam [5:0]  KI_RESET = 6'd14;

  // REQUEST CROSSING
  wire request;

  sync_bit request_crossing (
    .clk (clk),
    .rst (rst),
    .d   (req_level),
    .q   (request)
  );

  // HANDSHAKE
  reg  [1:0] phase;
  wire       capture;
  wire       access;
  wire       reading;

  assign capture = (phase == IDLE) & request;
  assign access = phase == ACCESS;
  assign reading = phase == READ;

  always @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      ack_level <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (request)
            phase <= ACCESS;
        end
        ACCESS: begin
          phase <= READ;
        end
        READ: begin
          phase <= ACKNOWLEDGE;
          ack_level <= 1'b1;
        end
        default: begin
          if (~request) begin
            phase <= IDLE;
            ack_level <= 1'b0;
          end
        end
      endcase
    end
  end

  // CAPTURED REQUEST
  // The reg_clk side holds these while the synchronized request is high, so one capture is safe.
  wire        capture_clk;
  reg         access_we;
  reg  [15:0] access_addr;
  reg  [31:0] access_wdata;

  clock_gate capture_gate (
    .clk         (clk),
    .enable      (capture | rst),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk) begin
    if (rst) begin
      access_we <= 1'b0;
      access_addr <= 16'd0;
      access_wdata <= 32'd0;
    end else begin
      access_we <= req_we;
      access_addr <= req_addr;
      access_wdata <= req_wdata;
    end
  end

  // DECODE
  wire       global_hit;
  wire       member_region;
  wire [1:0] member_select;
  wire [2:0] global_index;
  wire [4:0] member_offset;
  wire       write_access;

  assign global_hit = access_addr[15:3] == 13'd0;
  assign member_region = access_addr[15:7] == 9'd2;
  assign member_select = access_addr[6:5];
  assign global_index = access_addr[2:0];
  assign member_offset = access_addr[4:0];
  assign write_access = access & access_we;

  wire write_scratch;
  wire write_spacing;
  wire write_window;
  wire write_enable_mask;
  wire write_deskew_events;
  wire write_reacquire;

  assign write_scratch = write_access & global_hit & (global_index == 3'd1);
  assign write_spacing = write_access & global_hit & (global_index == 3'd2);
  assign write_window = write_access & global_hit & (global_index == 3'd3);
  assign write_enable_mask = write_access & global_hit & (global_index == 3'd4);
  assign write_deskew_events = write_access & global_hit & (global_index == 3'd6);
  assign write_reacquire = write_access & global_hit & (global_index == 3'd7);

  // GLOBAL CONFIGURATION
  wire scratch_clk;
  wire spacing_clk;
  wire window_clk;
  wire enable_mask_clk;

  reg [31:0]        scratch;
  reg [19:0]        spacing;
  reg [7:0]         window;
  reg [MEMBERS-1:0] enable_mask;

  clock_gate scratch_gate (
    .clk         (clk),
    .enable      (write_scratch | rst),
    .test_enable (test_mode),
    .gated_clk   (scratch_clk)
  );

  clock_gate spacing_gate (
    .clk         (clk),
    .enable      (write_spacing | rst),
    .test_enable (test_mode),
    .gated_clk   (spacing_clk)
  );

  clock_gate window_gate (
    .clk         (clk),
    .enable      (write_window | rst),
    .test_enable (test_mode),
    .gated_clk   (window_clk)
  );

  clock_gate enable_mask_gate (
    .clk         (clk),
    .enable      (write_enable_mask | rst),
    .test_enable (test_mode),
    .gated_clk   (enable_mask_clk)
  );

  always @(posedge scratch_clk) begin
    if (rst)
      scratch <= 32'd0;
    else
      scratch <= access_wdata;
  end

  always @(posedge spacing_clk) begin
    if (rst)
      spacing <= SPACING_RESET;
    else
      spacing <= access_wdata[19:0];
  end

  always @(posedge window_clk) begin
    if (rst)
      window <= WINDOW_RESET;
    else
      window <= access_wdata[7:0];
  end

  always @(posedge enable_mask_clk) begin
    if (rst)
      enable_mask <= {MEMBERS{1'b0}};
    else
      enable_mask <= access_wdata[MEMBERS-1:0];
  end

  assign marker_spacing = spacing;
  assign deskew_window = window;
  assign member_enable = enable_mask;

  // GLOBAL EVENTS AND COUNTER
  // An event in the cycle of its clear wins, and a clear keeps that cycle's count.
  wire [3:0]  deskew_error_field;
  wire [3:0]  window_miss_field;
  wire [3:0]  overflow_field;
  wire [3:0]  underrun_field;
  wire [3:0]  late_join_field;
  wire [19:0] deskew_event_inputs;
  wire [19:0] deskew_event_clear;
  reg  [19:0] deskew_events;
  reg  [15:0] reacquire_count;

  assign deskew_error_field = deskew_error;
  assign window_miss_field = window_miss;
  assign overflow_field = overflow;
  assign underrun_field = underrun;
  assign late_join_field = late_join;
  assign deskew_event_inputs = {late_join_field, underrun_field, overflow_field, window_miss_field, deskew_error_field};
  assign deskew_event_clear = write_deskew_events ? access_wdata[19:0] : 20'd0;

  always @(posedge clk) begin
    if (rst) begin
      deskew_events <= 20'd0;
      reacquire_count <= 16'd0;
    end else begin
      deskew_events <= (deskew_events & ~deskew_event_clear) | deskew_event_inputs;
      if (write_reacquire)
        reacquire_count <= {15'd0, reacquire};
      else if (reacquire & (reacquire_count != 16'hffff))
        reacquire_count <= reacquire_count + 16'd1;
    end
  end

  // GLOBAL READ
  wire [3:0]  held_field;
  wire [3:0]  running_field;
  wire [3:0]  am_lock_field;
  wire [31:0] deskew_status;
  reg  [31:0] global_word;

  assign held_field = held;
  assign running_field = running;
  assign am_lock_field = am_lock;
  assign deskew_status = {16'd0, am_lock_field, running_field, held_field, 3'd0, group_running};

  always @* begin
    case (global_index)
      3'd0: global_word = IDENTITY;
      3'd1: global_word = scratch;
      3'd2: global_word = {12'd0, spacing};
      3'd3: global_word = {24'd0, window};
      3'd4: global_word = {{(32 - MEMBERS){1'b0}}, enable_mask};
      3'd5: global_word = deskew_status;
      3'd6: global_word = {12'd0, deskew_events};
      default: global_word = {16'd0, reacquire_count};
    endcase
  end

  // PER MEMBER
  wire [127:0] member_words;

  genvar member;
  genvar field;

  generate
    for (member = 0; member < MEMBERS; member = member + 1) begin : lane
      wire selected;
      wire write_source_gains;
      wire write_sink_gains;
      wire write_events;
      wire write_bip;
      wire write_watermark;
      wire source_gains_clk;
      wire sink_gains_clk;

      reg [5:0]  source_kp;
      reg [5:0]  source_ki;
      reg [5:0]  sink_kp;
      reg [5:0]  sink_ki;
      reg [5:0]  events;
      reg        bip_clear_pulse;
      wire [6:0] watermark_lowest;
      wire [6:0] watermark_highest;
      reg [31:0] member_word;

      assign selected = member_region & (member_select == member);
      assign write_source_gains = write_access & selected & (member_offset == 5'h00);
      assign write_sink_gains = write_access & selected & (member_offset == 5'h01);
      assign write_events = write_access & selected & (member_offset == 5'h0b);
      assign write_bip = write_access & selected & (member_offset == 5'h0c);
      assign write_watermark = write_access & selected & (member_offset == 5'h11);

      // GAINS
      clock_gate source_gains_gate (
        .clk         (clk),
        .enable      (write_source_gains | rst),
        .test_enable (test_mode),
        .gated_clk   (source_gains_clk)
      );

      clock_gate sink_gains_gate (
        .clk         (clk),
        .enable      (write_sink_gains | rst),
        .test_enable (test_mode),
        .gated_clk   (sink_gains_clk)
      );

      always @(posedge source_gains_clk) begin
        if (rst) begin
          source_kp <= KP_RESET;
          source_ki <= KI_RESET;
        end else begin
          source_kp <= access_wdata[5:0];
          source_ki <= access_wdata[13:8];
        end
      end

      always @(posedge sink_gains_clk) begin
        if (rst) begin
          sink_kp <= KP_RESET;
          sink_ki <= KI_RESET;
        end else begin
          sink_kp <= access_wdata[5:0];
          sink_ki <= access_wdata[13:8];
        end
      end

      assign src_kp_shift[member*6 +: 6] = source_kp;
      assign src_ki_shift[member*6 +: 6] = source_ki;
      assign sink_kp_shift[member*6 +: 6] = sink_kp;
      assign sink_ki_shift[member*6 +: 6] = sink_ki;

      // TRANSMIT OVERHEAD
      for (field = 0; field < 4; field = field + 1) begin : overhead
        wire       write_field;
        wire       field_clk;
        reg [31:0] value;

        assign write_field = write_access & selected & (member_offset == 5'h02 + field);

        clock_gate field_gate (
          .clk         (clk),
          .enable      (write_field | rst),
          .test_enable (test_mode),
          .gated_clk   (field_clk)
        );

        always @(posedge field_clk) begin
          if (rst)
            value <= 32'd0;
          else
            value <= access_wdata;
        end

        assign tx_overhead[member*128 + field*32 +: 32] = value;
      end

      // EVENTS
      wire [5:0] event_inputs;
      wire [5:0] event_clear;

      assign event_inputs = {fifo_write_overflow[member], fifo_overflow[member], fifo_underrun[member],
                             am_lock_lost[member], block_lock_lost[member], oof_event[member]};
      assign event_clear = write_events ? access_wdata[5:0] : 6'd0;

      always @(posedge clk) begin
        if (rst) begin
          events <= 6'd0;
          bip_clear_pulse <= 1'b0;
        end else begin
          events <= (events & ~event_clear) | event_inputs;
          bip_clear_pulse <= write_bip;
        end
      end

      assign bip_clear[member] = bip_clear_pulse;

      // FILL WATERMARK
      fill_watermark watermark (
        .clk        (clk),
        .rst        (rst),
        .clear      (write_watermark),
        .fifo_state (fifo_state[member*2 +: 2]),
        .fifo_fill  (fifo_fill[member*7 +: 7]),
        .lowest     (watermark_lowest),
        .highest    (watermark_highest)
      );

      // READ
      always @* begin
        case (member_offset)
          5'h00: member_word = {18'd0, source_ki, 2'd0, source_kp};
          5'h01: member_word = {18'd0, sink_ki, 2'd0, sink_kp};
          5'h02: member_word = tx_overhead[member*128 +: 32];
          5'h03: member_word = tx_overhead[member*128 + 32 +: 32];
          5'h04: member_word = tx_overhead[member*128 + 64 +: 32];
          5'h05: member_word = tx_overhead[member*128 + 96 +: 32];
          5'h06: member_word = rx_overhead[member*128 +: 32];
          5'h07: member_word = rx_overhead[member*128 + 32 +: 32];
          5'h08: member_word = rx_overhead[member*128 + 64 +: 32];
          5'h09: member_word = rx_overhead[member*128 + 96 +: 32];
          5'h0a: member_word = {21'd0, held[member], dk_mode[member*2 +: 2], 2'd0, fifo_state[member*2 +: 2],
                                1'b0, am_lock[member], block_lock[member], in_frame[member]};
          5'h0b: member_word = {26'd0, events};
          5'h0c: member_word = bip_errors[member*32 +: 32];
          5'h0d: member_word = {25'd0, fifo_fill[member*7 +: 7]};
          5'h0e: member_word = {6'd0, fill_target[member*10 +: 10], 6'd0, skew_fill[member*10 +: 10]};
          5'h0f: member_word = {8'd0, ctx_freq[member*24 +: 24]};
          5'h10: member_word = integrator_high[member*32 +: 32];
          5'h11: member_word = {9'd0, watermark_highest, 9'd0, watermark_lowest};
          default: member_word = 32'd0;
        endcase
      end

      assign member_words[member*32 +: 32] = member_word;
    end

    for (member = MEMBERS; member < 4; member = member + 1) begin : absent
      assign member_words[member*32 +: 32] = 32'd0;
    end
  endgenerate

  // READ DATA
  // The word is chosen in two steps, a register of each group's word and then the group,
  // because one mux over every register did not fit the core period after placement.
  wire         stage_clk;
  wire         read_clk;
  reg  [31:0]  global_stage;
  reg  [127:0] member_stage;
  wire [31:0]  read_word;

  clock_gate stage_gate (
    .clk         (clk),
    .enable      (access | rst),
    .test_enable (test_mode),
    .gated_clk   (stage_clk)
  );

  always @(posedge stage_clk) begin
    if (rst) begin
      global_stage <= 32'd0;
      member_stage <= 128'd0;
    end else begin
      global_stage <= global_word;
      member_stage <= member_words;
    end
  end

  assign read_word = global_hit ? global_stage : (member_region ? member_stage[member_select*32 +: 32] : 32'd0);

  // ack_rdata crosses to reg_clk under ack_level and has no reset: a core reset that lowers
  // ack_level while its rise is still crossing leaves the data that the acknowledge carries.
  clock_gate read_gate (
    .clk         (clk),
    .enable      (reading),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk)
    ack_rdata <= access_we ? 32'd0 : read_word;

endmodule
