`timescale 1ns/1ps

module fiddlehead_bmp_tb #(
  parameter int DUT_MEMBERS = 4                  // members of the block, 4 or 3
);

  typedef longint unsigned u64;

  // CONSTANTS
  localparam int MEMBERS = 4;
  localparam int HISTORY = 8192;
  localparam int RING = 4096;
  localparam int MARKER_RING = 64;
  localparam int TRACKERS = 13;
  localparam int LAG_LOW = -4;
  localparam int FREEZE_SETTLE = 10;
  localparam int FREEZE_MARGIN = 768;
  localparam real REALIGN_CYCLES = 2.0;
  localparam int JOIN_SPREAD = 1;                 // cycles between a group's marker words after a join
  localparam int FREQUENCY_TOP = 24'h3D_E1E1;   // one client word a cycle
  localparam int RATE_WINDOW = 128;
  localparam int RATE_LAG = 3;
  localparam int SAMPLE_CYCLES = 5;
  localparam int LEAD_ERROR = 2;                  // words between a fill target and its marker's move
  localparam int MEASURE_CYCLES = 512;            // group measure, from the group sample to step 4
  localparam int TARGET_CYCLES = 4096;            // release measure of the fill target
  localparam int ROW_WORDS = 239;
  localparam int FRAME_WORDS = 956;
  localparam bit [127:0] REPLACEMENT = '1;
  localparam longint unsigned NCO_ONE = 64'h1_0000_0000_0000;
  localparam longint unsigned NOMINAL_SINK = 64'd213434610097694;
  localparam longint unsigned NOMINAL_SOURCE = 64'd214331394173735;
  localparam int CADENCE_MARGIN = 8;            // container words waiting before a cadence of the bench starts
  localparam real MEMBER_MHZ = 805.6640625;

  // register map
  localparam bit [15:0] ID = 16'h000;
  localparam bit [15:0] SCRATCH = 16'h001;
  localparam bit [15:0] MARKER_SPACING = 16'h002;
  localparam bit [15:0] DESKEW_WINDOW = 16'h003;
  localparam bit [15:0] MEMBER_ENABLE = 16'h004;
  localparam bit [15:0] DESKEW_STATUS = 16'h005;
  localparam bit [15:0] DESKEW_EVENTS = 16'h006;
  localparam bit [15:0] REACQUIRE_COUNT = 16'h007;
  localparam bit [15:0] SRC_GAINS = 16'h00;
  localparam bit [15:0] SINK_GAINS = 16'h01;
  localparam bit [15:0] TX_OH0 = 16'h02;
  localparam bit [15:0] RX_OH0 = 16'h06;
  localparam bit [15:0] STATUS = 16'h0A;
  localparam bit [15:0] EVENTS = 16'h0B;
  localparam bit [15:0] BIP_ERRORS = 16'h0C;
  localparam bit [15:0] FIFO_FILL = 16'h0D;
  localparam bit [15:0] SKEW_FILL = 16'h0E;
  localparam bit [15:0] CTX_FREQ = 16'h0F;
  localparam bit [15:0] SRC_INTEGRATOR = 16'h10;
  localparam bit [15:0] FIFO_WATERMARK = 16'h11;
  localparam bit [31:0] ID_VALUE = 32'h4642_0000 + DUT_MEMBERS;
  localparam bit [31:0] SPACING_RESET = 32'd168960;
  localparam bit [31:0] GAINS_RESET = 32'h0000_0E20;
  localparam bit [31:0] WATERMARK_RESET = 32'h0000_007F;
  localparam bit [31:0] ENABLE_RESET = 32'h0000_0000;
  localparam int RUN_FILL = 32;
  localparam int OVERFLOW_FILL = 56;

  // client checker states
  localparam int WAIT = 0;
  localparam int ALIGNED = 1;
  localparam int LENIENT = 2;

  // PORTS
  logic core_clk = 0;
  logic core_rst_n;
  logic reg_clk = 0;
  logic reg_rst_n;
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic mrx_clk [MEMBERS] = '{default: 1'b0};
  logic mrx_rst_n [MEMBERS];
  logic mrx_valid [MEMBERS];
  logic [127:0] mrx_data [MEMBERS];
  wire [MEMBERS-1:0] ctx_valid;
  wire [MEMBERS-1:0][127:0] ctx_data;
  wire [MEMBERS-1:0][23:0] ctx_freq;
  wire [MEMBERS-1:0] odu_tx_valid;
  wire [MEMBERS-1:0][127:0] odu_tx_data;
  logic odu_rx_valid [MEMBERS];
  logic [127:0] odu_rx_data [MEMBERS];
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  fiddlehead_bmp dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .mrx_clk0       (mrx_clk[0]),
    .mrx_rst_n0     (mrx_rst_n[0]),
    .mrx_valid0     (mrx_valid[0]),
    .mrx_data0      (mrx_data[0]),
    .mrx_clk1       (mrx_clk[1]),
    .mrx_rst_n1     (mrx_rst_n[1]),
    .mrx_valid1     (mrx_valid[1]),
    .mrx_data1      (mrx_data[1]),
    .mrx_clk2       (mrx_clk[2]),
    .mrx_rst_n2     (mrx_rst_n[2]),
    .mrx_valid2     (mrx_valid[2]),
    .mrx_data2      (mrx_data[2]),
    .mrx_clk3       (mrx_clk[3]),
    .mrx_rst_n3     (mrx_rst_n[3]),
    .mrx_valid3     (mrx_valid[3]),
    .mrx_data3      (mrx_data[3]),
    .ctx_valid0     (ctx_valid[0]),
    .ctx_data0      (ctx_data[0]),
    .ctx_freq0      (ctx_freq[0]),
    .ctx_valid1     (ctx_valid[1]),
    .ctx_data1      (ctx_data[1]),
    .ctx_freq1      (ctx_freq[1]),
    .ctx_valid2     (ctx_valid[2]),
    .ctx_data2      (ctx_data[2]),
    .ctx_freq2      (ctx_freq[2]),
    .ctx_valid3     (ctx_valid[3]),
    .ctx_data3      (ctx_data[3]),
    .ctx_freq3      (ctx_freq[3]),
    .odu_tx_valid0  (odu_tx_valid[0]),
    .odu_tx_data0   (odu_tx_data[0]),
    .odu_rx_valid0  (odu_rx_valid[0]),
    .odu_rx_data0   (odu_rx_data[0]),
    .odu_tx_valid1  (odu_tx_valid[1]),
    .odu_tx_data1   (odu_tx_data[1]),
    .odu_rx_valid1  (odu_rx_valid[1]),
    .odu_rx_data1   (odu_rx_data[1]),
    .odu_tx_valid2  (odu_tx_valid[2]),
    .odu_tx_data2   (odu_tx_data[2]),
    .odu_rx_valid2  (odu_rx_valid[2]),
    .odu_rx_data2   (odu_rx_data[2]),
    .odu_tx_valid3  (odu_tx_valid[3]),
    .odu_tx_data3   (odu_tx_data[3]),
    .odu_rx_valid3  (odu_rx_valid[3]),
    .odu_rx_data3   (odu_rx_data[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN SETTINGS
  string test_name;
  real core_period;
  real member_ppm [MEMBERS];
  int loop_delay [MEMBERS];
  int byte_offset [MEMBERS];
  int marker_bit [MEMBERS];
  int spacing;
  int window;
  int first_group_word;
  // declaration values, so that a random start of the bench itself cannot start the clocks early
  bit clocks_started = 0;
  bit member_clock_on [MEMBERS];
  bit member_retime [MEMBERS];
  bit lockstep_run = 0;
  longint unsigned prng_state;

  // BENCH STATE
  int error_count;
  longint cycle;
  bit core_armed = 0;
  bit reg_armed = 0;
  realtime core_reset_fall;

  // generator
  bit [383:0] gen_bits [MEMBERS];
  int gen_fill [MEMBERS];
  longint gen_block [MEMBERS];
  longint gen_bit_base [MEMBERS];
  longint gen_words [MEMBERS];
  longint unsigned gen_lfsr [MEMBERS];
  longint gen_first_block [MEMBERS];
  longint gen_group_blocks [MEMBERS];
  int gen_bad_headers [MEMBERS];
  int gen_drop_markers [MEMBERS];
  int gen_insert_bits [MEMBERS];
  bit [127:0] history [MEMBERS][HISTORY];
  longint marker_word [MEMBERS][MARKER_RING];
  int marker_group [MEMBERS][MARKER_RING];
  int marker_offset [MEMBERS][MARKER_RING];
  int marker_count [MEMBERS];
  longint arrive_next [MEMBERS];
  longint arrive_at [MEMBERS][MARKER_RING];
  int arrive_tag [MEMBERS][MARKER_RING];
  int release_group [MEMBERS];
  int release_bit [MEMBERS];                 // marker bit within its word at each member's release
  longint sent_last [MEMBERS][RING];         // src_last in each core cycle
  int release_target [MEMBERS];
  int target_group;                          // release group of release_target
  bit target_watch;
  bit target_reading;
  int lag_low [MEMBERS];
  int lag_high [MEMBERS];

  // loopback
  bit [127:0] loop_data [MEMBERS][RING];
  longint loop_due [MEMBERS][RING];
  longint loop_head [MEMBERS];
  longint loop_tail [MEMBERS];
  bit [127:0] loop_previous [MEMBERS];
  longint loop_stall_until [MEMBERS];
  longint loop_lag [MEMBERS];         // container slots passed with no word since the last rearm
  int loop_skip [MEMBERS];            // slots still to pass, one in every other slot
  bit loop_skipped [MEMBERS];
  longint loop_hold_until [MEMBERS];  // every slot passes with no word until this cycle
  bit loop_own_cadence [MEMBERS];     // slots at the carries of a nominal NCO of the bench
  longint unsigned loop_phase [MEMBERS];
  longint unsigned cadence_increment;   // the bench's own cadences, NOMINAL_SOURCE unless a test sets it
  longint loop_slots [MEMBERS];       // slot index reached by the carries of that NCO
  int loop_stop [MEMBERS];            // cycles with no word after the next word
  bit loop_primed [MEMBERS];
  int loop_cut [MEMBERS];
  int corrupt_fas [MEMBERS];
  int fas_every [MEMBERS];
  int corrupt_bip [MEMBERS];
  bit [7:0] corrupt_bip_mask [MEMBERS];
  int bip_injected [MEMBERS];
  realtime bip_injected_at [MEMBERS][64];

  // source monitor
  bit src_synced [MEMBERS];
  int src_row [MEMBERS];
  int src_column [MEMBERS];
  int src_frames [MEMBERS];
  bit [7:0] src_mfas [MEMBERS];
  bit [7:0] src_bip_now [MEMBERS];
  bit [7:0] src_bip_old [MEMBERS];
  bit [7:0] src_bip_new [MEMBERS];
  bit src_after_reset [MEMBERS];
  longint src_last [MEMBERS];
  bit src_gap [MEMBERS];
  bit src_quiet [MEMBERS];
  bit src_replacement_only [MEMBERS];
  longint src_floor [MEMBERS];
  int src_segments [MEMBERS];
  bit src_skip_allowed [MEMBERS];
  int src_skips [MEMBERS];
  longint src_jump [MEMBERS];
  longint src_lag [MEMBERS];
  bit [31:0] tx_overhead [MEMBERS][4];
  bit [31:0] tx_overhead_old [MEMBERS][4];

  // client checker
  int check_state [MEMBERS];
  bit check_lenient [MEMBERS];
  bit check_suspend [MEMBERS];
  bit check_disabled [MEMBERS];
  longint check_grace [MEMBERS];
  longint check_last [MEMBERS];
  longint check_exit_pointer [MEMBERS];
  longint check_aligned_at [MEMBERS];
  int check_breaks [MEMBERS];
  int check_releases [MEMBERS];
  int startup_breaks [MEMBERS];
  int last_exit_group [MEMBERS];
  longint exit_at [MEMBERS][MARKER_RING];
  int exit_tag [MEMBERS][MARKER_RING];
  int latest_group;
  bit common_start [MEMBERS];
  longint cluster_start;
  int cluster_group;
  int cluster_leader;
  bit cluster_expected [MEMBERS];
  bit cluster_exited [MEMBERS];
  bit quiet;
  bit lockstep_armed;
  bit lockstep_broken;
  longint last_break_cycle;
  longint violation_cycle;
  int window_violations;
  string violation_text;

  // rate and frequency
  longint odu_count [MEMBERS];
  longint ctx_count [MEMBERS];
  longint freq_sum [MEMBERS];
  longint freq_cycles [MEMBERS];
  bit [23:0] freq_history [MEMBERS][64];
  int clusters_checked;
  bit ring_valid [MEMBERS][16];
  bit [23:0] ring_freq [MEMBERS][16];
  longint unsigned track_low [MEMBERS][TRACKERS];
  longint unsigned track_high [MEMBERS][TRACKERS];
  bit track_alive [MEMBERS][TRACKERS];
  bit track_active [MEMBERS];
  longint track_start [MEMBERS];
  longint track_cycles [MEMBERS];
  bit track_failed [MEMBERS];

  // frequency word bound
  bit bound_watch = 0;
  int bound_peak [MEMBERS];
  int bound_windows [MEMBERS];
  int bound_fast [MEMBERS];         // windows at more than 0.9 words a cycle

  // frequency word through a re-acquire
  int freeze_step [MEMBERS];
  longint freeze_break [MEMBERS];
  bit [23:0] freeze_before [MEMBERS];
  int freeze_expect [MEMBERS];
  bit [23:0] freeze_value [MEMBERS];
  int freeze_held [MEMBERS];

  // fill watermark
  int watermark_fill_low [MEMBERS];
  int watermark_fill_high [MEMBERS];
  bit [31:0] watermark_last [MEMBERS];
  bit watermark_idle [MEMBERS];       // FIFO kept out of RUN since the clear
  bit watermark_ran [MEMBERS];        // a RUN cycle since the clear
  bit watermark_entered [MEMBERS];    // every RUN since the clear began from FILL
  bit watermark_steady [MEMBERS];     // settled traffic alone since the clear
  bit watermark_overflowed [MEMBERS];
  bit watermark_underran [MEMBERS];

  // port sets beyond the block's members
  bit spare_copy = 0;                 // odu_rx of each spare set carries member 0's containers
  bit spare_failed [MEMBERS];
  longint spare_cycles;

  // BENCH UTILITIES
  task automatic fail(input string text);
    error_count++;
    if (error_count <= 30)
      $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, text);
  endtask

  task automatic note(input string text);
    $display("NOTE %0.1f ns cycle %0d: %s", $realtime, cycle, text);
  endtask

  task automatic finish_bench();
    string lags;
    for (int n = 0; n < MEMBERS; n++) begin
      lags = "";
      if (track_active[n])
        for (int t = 0; t < TRACKERS; t++)
          if (track_alive[n][t])
            lags = {lags, $sformatf(" %0d", t + LAG_LOW)};
      if (lags != "")
        $display("NOTE member %0d ctx_freq agrees with the client cadence at lag%s", n, lags);
    end
    for (int n = 0; n < MEMBERS; n++)
      $display("NOTE member %0d: %0d source segments, %0d client releases, %0d breaks%s, %0d tracked cycles",
               n, src_segments[n], check_releases[n], check_breaks[n],
               startup_breaks[n] > 0 ? $sformatf(" (%0d expected at the start-up re-acquire)", startup_breaks[n]) : "",
               track_cycles[n]);
    $display("NOTE %0d marker exit clusters checked, %0d outside the window", clusters_checked, window_violations);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  function automatic longint unsigned random64();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 7;
    prng_state ^= prng_state << 17;
    return prng_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random64() % u64'(high - low + 1));
  endfunction

  function automatic real member_period(input int n);
    return 1000.0 / (MEMBER_MHZ * (1.0 + member_ppm[n] * 1.0e-6));
  endfunction

  function automatic bit [127:0] member_word(input int n, input longint index);
    return history[n][index % HISTORY];
  endfunction

  function automatic bit [15:0] member_base(input int n);
    return 16'h100 + 16'(n * 32);
  endfunction

  // CLOCKS
  // Edges are placed on absolute times, so that a ppm offset is exact on average at 1 ps resolution.
  initial begin
    realtime origin;
    longint edges;
    core_clk = 0;
    wait (clocks_started);
    origin = $realtime;
    edges = 0;
    forever begin
      edges++;
      #((origin + edges * core_period / 2.0) - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin
    reg_clk = 0;
    wait (clocks_started);
    forever begin
      #2.0;
      reg_clk = ~reg_clk;
    end
  end

  for (genvar g = 0; g < MEMBERS; g++) begin : member_clock
    initial begin
      realtime origin;
      realtime half;
      longint edges;
      mrx_clk[g] = 0;
      wait (clocks_started);
      #((lockstep_run ? 0.0 : real'(g) * 0.137) + 0.05);
      origin = $realtime;
      half = member_period(g) / 2.0;
      edges = 0;
      forever begin
        if (!member_clock_on[g]) begin
          mrx_clk[g] = 0;
          wait (member_clock_on[g]);
          member_retime[g] = 1;
        end
        if (member_retime[g]) begin
          member_retime[g] = 0;
          origin = $realtime;
          half = member_period(g) / 2.0;
          edges = 0;
        end
        edges++;
        #((origin + edges * half) - $realtime);
        mrx_clk[g] = ~mrx_clk[g];
      end
    end
  end

  // MEMBER STREAMS
  // Blocks are 66 bits, sync header in bits 1:0 (bit 0 first on the line), payload in 65:2.
  function automatic bit [65:0] lane_zero_marker(input int group);
    bit [63:0] payload;
    payload = {~8'(group), 8'hDE, 8'h97, 8'h3E, 8'(group), 8'h21, 8'h68, 8'hC1};
    return {payload, 2'b01};
  endfunction

  function automatic bit [65:0] next_block(input int n);
    bit [65:0] block;
    longint index;
    longint lane;
    gen_lfsr[n] ^= gen_lfsr[n] << 13;
    gen_lfsr[n] ^= gen_lfsr[n] >> 7;
    gen_lfsr[n] ^= gen_lfsr[n] << 17;
    block = {gen_lfsr[n], (gen_lfsr[n][61:59] == 3'd0) ? 2'b01 : 2'b10};
    index = gen_block[n] - gen_first_block[n];
    lane = (index >= 0) ? index % gen_group_blocks[n] : -1;
    if (lane == 0) begin
      if (gen_drop_markers[n] > 0) begin
        gen_drop_markers[n]--;
        block[1:0] = 2'b10;
      end else begin
        block = lane_zero_marker(int'(index / gen_group_blocks[n]));
        marker_word[n][marker_count[n] % MARKER_RING] = (gen_bit_base[n] + gen_fill[n]) / 128;
        marker_offset[n][marker_count[n] % MARKER_RING] = int'((gen_bit_base[n] + gen_fill[n]) % 128);
        marker_group[n][marker_count[n] % MARKER_RING] = int'(index / gen_group_blocks[n]);
        marker_count[n]++;
      end
    end else if (lane == 1) begin
      // marker fields under a data header: never a marker
      block = lane_zero_marker(int'(index / gen_group_blocks[n]));
      block[1:0] = 2'b10;
    end else if (lane == 2) begin
      // one bit off in M5
      block = lane_zero_marker(int'(index / gen_group_blocks[n]));
      block[51:44] = 8'h96;
    end else if (lane > 2 && lane < 20) begin
      block = {48'h0, 8'(lane) ^ 8'h5A, 8'(lane), 2'b01};
    end
    if (gen_bad_headers[n] > 0) begin
      gen_bad_headers[n]--;
      block[1:0] = gen_lfsr[n][0] ? 2'b11 : 2'b00;
    end
    gen_block[n]++;
    return block;
  endfunction

  function automatic bit [127:0] next_member_word(input int n);
    bit [127:0] word;
    bit [383:0] extra;
    if (gen_insert_bits[n] > 0) begin
      extra = {256'h0, 64'(random64()), 64'(random64())};
      extra = extra & ((384'h1 << gen_insert_bits[n]) - 1);
      gen_bits[n] |= extra << gen_fill[n];
      gen_fill[n] += gen_insert_bits[n];
      gen_insert_bits[n] = 0;
    end
    while (gen_fill[n] < 128) begin
      gen_bits[n] |= {318'h0, next_block(n)} << gen_fill[n];
      gen_fill[n] += 66;
    end
    word = gen_bits[n][127:0];
    gen_bits[n] = gen_bits[n] >> 128;
    gen_fill[n] -= 128;
    gen_bit_base[n] += 128;
    return word;
  endfunction

  task automatic start_member_stream(input int n);
    longint first_bit;
    int phase;
    first_bit = longint'(first_group_word) * 128 + marker_bit[n];
    phase = int'(first_bit % 66);
    gen_bits[n] = {256'h0, 64'(random64()), 64'(random64())};
    gen_bits[n] &= (384'h1 << phase) - 1;
    gen_fill[n] = phase;
    gen_block[n] = 0;
    gen_bit_base[n] = 0;
    gen_words[n] = 0;
    gen_lfsr[n] = 64'h9E3779B97F4A7C15 ^ (64'(n + 1) * 64'h1000_0001) ^ random64();
    gen_first_block[n] = (first_bit - phase) / 66;
    gen_group_blocks[n] = longint'(spacing) * 128 / 66;
    marker_count[n] = 0;
    if (lockstep_run && n > 0) begin
      gen_bits[n] = gen_bits[0];
      gen_lfsr[n] = gen_lfsr[0];
    end
  endtask

  for (genvar g = 0; g < MEMBERS; g++) begin : member_source
    initial begin
      mrx_valid[g] = 0;
      mrx_data[g] = '0;
      wait (clocks_started);
      forever begin
        @(negedge mrx_clk[g]);
        history[g][gen_words[g] % HISTORY] = next_member_word(g);
        mrx_data[g] = history[g][gen_words[g] % HISTORY];
        mrx_valid[g] = 1;
        gen_words[g]++;
      end
    end
  end

  // SOURCE MONITOR
  function automatic bit is_fas(input bit [127:0] word);
    return word[47:0] == 48'h28_28_28_F6_F6_F6;
  endfunction

  function automatic bit [7:0] fold_bytes(input bit [127:0] word);
    bit [7:0] value;
    value = 0;
    for (int k = 0; k < 16; k++)
      value ^= word[8 * k +: 8];
    return value;
  endfunction

  function automatic longint find_member_word(input int n, input bit [127:0] word, input longint after);
    longint low;
    low = gen_words[n] - HISTORY + 16;
    if (low < after + 1)
      low = after + 1;
    if (low < 0)
      low = 0;
    for (longint index = gen_words[n] - 1; index >= low; index--)
      if (history[n][index % HISTORY] == word)
        return index;
    return -1;
  endfunction

  task automatic check_overhead(input int n, input bit [127:0] word);
    bit [31:0] field;
    bit [127:0] zero_mask;
    field = word[127:96];
    if (field != tx_overhead[n][src_row[n]] && field != tx_overhead_old[n][src_row[n]])
      fail($sformatf("member %0d source row %0d overhead bytes 12..15 = %h, expected TX_OH%0d = %h",
                     n, src_row[n], field, src_row[n], tx_overhead[n][src_row[n]]));
    case (src_row[n])
      0: zero_mask = {32'h0, 40'hFF_FFFF_FFFF, 56'h0};
      2: zero_mask = {32'h0, 8'hFF, 8'h0, 80'hFFFF_FFFF_FFFF_FFFF_FFFF};
      default: zero_mask = {32'h0, 96'hFFFF_FFFF_FFFF_FFFF_FFFF_FFFF};
    endcase
    if ((word & zero_mask) != 0)
      fail($sformatf("member %0d source row %0d overhead has unexpected bytes: %h", n, src_row[n], word));
    if (src_row[n] == 0) begin
      if (!is_fas(word))
        fail($sformatf("member %0d source FAS missing at row 0: %h", n, word));
      if (src_frames[n] > 1 && word[55:48] != src_mfas[n] + 8'd1)
        fail($sformatf("member %0d MFAS %0d after %0d", n, word[55:48], src_mfas[n]));
      src_mfas[n] = word[55:48];
    end
    if (src_row[n] == 2) begin
      if (src_frames[n] >= 3 && word[87:80] != src_bip_old[n])
        fail($sformatf("member %0d source BIP-8 %h, expected %h over the frame two before",
                       n, word[87:80], src_bip_old[n]));
      if (src_after_reset[n] && src_frames[n] <= 2 && word[87:80] != 0)
        fail($sformatf("member %0d BIP-8 of frame %0d after reset is %h, expected 0",
                       n, src_frames[n] - 1, word[87:80]));
    end
  endtask

  task automatic source_payload(input int n, input bit [127:0] word);
    longint index;
    src_bip_now[n] ^= fold_bytes(word);
    if (word == REPLACEMENT) begin
      if (!src_gap[n] && src_last[n] >= 0 && src_quiet[n])
        fail($sformatf("member %0d source sent replacement in traffic after word %0d", n, src_last[n]));
      src_gap[n] = 1;
      return;
    end
    if (src_replacement_only[n])
      fail($sformatf("member %0d source sent a member word while its FIFO must be flushed", n));
    if (src_last[n] >= 0 && !src_gap[n]) begin
      if (member_word(n, src_last[n] + 1) == word) begin
        src_last[n]++;
        return;
      end
      // An overflow skips 32 words. FILL can end before the next payload column, so no
      // replacement word need mark the skip.
      if (src_skip_allowed[n] && src_last[n] + 33 < gen_words[n] && member_word(n, src_last[n] + 33) == word) begin
        src_jump[n] = 32;
        src_lag[n] = gen_words[n] - 1 - (src_last[n] + 33);
        src_last[n] += 33;
        src_skips[n]++;
        src_segments[n]++;
        return;
      end
      index = find_member_word(n, word, -1);
      fail($sformatf("member %0d source word after %0d is member word %0d (expected the next one, no gap)",
                     n, src_last[n], index));
      src_last[n] = (index >= 0) ? index : src_last[n];
      return;
    end
    index = find_member_word(n, word, src_last[n]);
    if (index < 0) begin
      fail($sformatf("member %0d source payload %h is no member word after %0d", n, word, src_last[n]));
      return;
    end
    if (index < src_floor[n])
      fail($sformatf("member %0d source restarted at stale word %0d, first written after reset is %0d",
                     n, index, src_floor[n]));
    src_jump[n] = (src_last[n] >= 0) ? index - src_last[n] - 1 : -1;
    src_lag[n] = gen_words[n] - 1 - index;
    if (src_skip_allowed[n]) begin
      if (src_jump[n] == 32)
        src_skips[n]++;
      else if (src_jump[n] != 0)
        fail($sformatf("member %0d source resumed %0d words after the last one sent, expected 0 or an overflow skip of 32",
                       n, src_jump[n]));
    end
    src_last[n] = index;
    src_gap[n] = 0;
    src_segments[n]++;
  endtask

  task automatic source_monitor(input int n, input bit [127:0] word);
    if (!src_synced[n]) begin
      if (src_after_reset[n] && (!is_fas(word) || word[55:48] != 0))
        fail($sformatf("member %0d first container word after core reset is %h, not row 0 of frame 0", n, word));
      if (!is_fas(word)) begin
        src_after_reset[n] = 0;
        return;
      end
      src_synced[n] = 1;
      src_row[n] = 0;
      src_column[n] = 0;
      src_frames[n] = 1;
      src_mfas[n] = word[55:48];
      src_bip_now[n] = 0;
      check_overhead(n, word);
      return;
    end
    src_column[n]++;
    if (src_column[n] == ROW_WORDS) begin
      src_column[n] = 0;
      src_row[n] = (src_row[n] + 1) % 4;
      if (src_row[n] == 0) begin
        src_frames[n]++;
        src_bip_old[n] = src_bip_new[n];
        src_bip_new[n] = src_bip_now[n];
        src_bip_now[n] = 0;
      end
    end
    if (src_column[n] == 0)
      check_overhead(n, word);
    else begin
      source_payload(n, word);
      note_arrival(n);
    end
  endtask

  // Each marker word reaches odu_rx one loopback delay after the source sends it
  task automatic note_arrival(input int n);
    int slot;
    while (src_last[n] >= 0 && arrive_next[n] < marker_count[n] &&
           marker_word[n][arrive_next[n] % MARKER_RING] <= src_last[n]) begin
      slot = int'(arrive_next[n] % MARKER_RING);
      if (marker_word[n][slot] == src_last[n]) begin
        arrive_at[n][marker_group[n][slot] % MARKER_RING] = cycle + loop_delay[n];
        arrive_tag[n][marker_group[n][slot] % MARKER_RING] = marker_group[n][slot];
      end
      arrive_next[n]++;
    end
  endtask

  // Latest marker group whose markers had reached odu_rx on every member by core cycle by
  function automatic int complete_group(input longint by, output longint last);
    bit all;
    for (int group = latest_group + 4; group >= 0 && group > latest_group - MARKER_RING / 2; group--) begin
      all = 1;
      last = 0;
      for (int n = 0; n < MEMBERS && all; n++)
        if (arrive_tag[n][group % MARKER_RING] != group || arrive_at[n][group % MARKER_RING] > by)
          all = 0;
        else if (arrive_at[n][group % MARKER_RING] > last)
          last = arrive_at[n][group % MARKER_RING];
      if (all)
        return group;
    end
    return -1;
  endfunction

  // Member words that had reached odu_rx behind the first bit of the marker of a group by core
  // cycle at, in 1/128 words
  function automatic longint bits_behind(input int n, input int group, input longint at);
    for (longint k = marker_count[n] - 1; k >= 0 && k >= marker_count[n] - MARKER_RING; k--)
      if (marker_group[n][k % MARKER_RING] == group)
        return (sent_last[n][(at - loop_delay[n]) % RING] - marker_word[n][k % MARKER_RING]) * 128 -
               longint'(marker_offset[n][k % MARKER_RING]);
    return -1;
  endfunction

  // Lag of each member at a marker group in 1/128 words: the highest change less its own. A change
  // is counted as deskew control counts it, the words behind the marker from its first bit less the
  // release target taken from the first bit of the release marker. The latency from odu_rx to the
  // skew buffer is not stated and varies with the words that follow, so the block's sample cannot
  // be placed to the cycle. The least and the greatest lag over SAMPLE_CYCLES cycles from the
  // arrival of the group's last marker are kept.
  task automatic measure_lags(input int group, input longint last);
    longint change [MEMBERS];
    longint high;
    int lag;
    for (int n = 0; n < MEMBERS; n++) begin
      lag_low[n] = 1 << 20;
      lag_high[n] = -(1 << 20);
    end
    for (longint at = last; at < last + SAMPLE_CYCLES; at++) begin
      high = -(1 << 40);
      for (int n = 0; n < MEMBERS; n++) begin
        change[n] = bits_behind(n, group, at) - (longint'(release_target[n]) * 128 - longint'(release_bit[n]));
        if (change[n] > high)
          high = change[n];
      end
      for (int n = 0; n < MEMBERS; n++) begin
        lag = int'(high - change[n]);
        if (lag < lag_low[n])
          lag_low[n] = lag;
        if (lag > lag_high[n])
          lag_high[n] = lag;
      end
    end
  endtask

  // CLIENT CHECKER
  task automatic set_exit_pointer(input int n);
    longint low;
    low = marker_count[n] - MARKER_RING;
    if (low < 0)
      low = 0;
    check_exit_pointer[n] = marker_count[n];
    for (longint k = low; k < marker_count[n]; k++)
      if (marker_word[n][k % MARKER_RING] > check_last[n]) begin
        check_exit_pointer[n] = k;
        break;
      end
  endtask

  function automatic bit member_counts(input int n);
    return check_state[n] == ALIGNED && !check_suspend[n] && !check_disabled[n];
  endfunction

  function automatic int total_breaks();
    int sum;
    sum = 0;
    for (int n = 0; n < MEMBERS; n++)
      sum += check_breaks[n];
    return sum;
  endfunction

  function automatic int total_releases();
    int sum;
    sum = 0;
    for (int n = 0; n < MEMBERS; n++)
      sum += check_releases[n];
    return sum;
  endfunction

  // Marker exits come in clusters: every member aligned when a cluster opens must leave its marker
  // within the window. Members whose streams started together must also leave the same group.
  task automatic close_cluster();
    clusters_checked++;
    for (int a = 0; a < MEMBERS; a++)
      if (cluster_expected[a] && !cluster_exited[a] && member_counts(a) && check_aligned_at[a] < cluster_start)
        violation($sformatf("member %0d did not leave a marker within %0d cycles of member %0d (group %0d)",
                            a, window, cluster_leader, cluster_group));
    cluster_start = -1;
  endtask

  task automatic marker_exit(input int n, input int group);
    if (cluster_start >= 0 && cycle > cluster_start + window)
      close_cluster();
    if (cluster_start < 0) begin
      cluster_start = cycle;
      cluster_group = group;
      cluster_leader = n;
      for (int a = 0; a < MEMBERS; a++) begin
        cluster_expected[a] = member_counts(a);
        cluster_exited[a] = 0;
      end
    end
    cluster_exited[n] = 1;
    exit_at[n][group % MARKER_RING] = cycle;
    exit_tag[n][group % MARKER_RING] = group;
    if (group > latest_group)
      latest_group = group;
    if (common_start[n] && common_start[cluster_leader] && group != cluster_group)
      violation($sformatf("member %0d left marker group %0d with member %0d leaving group %0d",
                          n, group, cluster_leader, cluster_group));
    last_exit_group[n] = group;
  endtask

  task automatic violation(input string text);
    window_violations++;
    if (violation_cycle < 0) begin
      violation_cycle = cycle;
      violation_text = text;
    end
  endtask

  task automatic start_tracking(input int n);
    track_active[n] = 0;
    track_start[n] = cycle + 24;
  endtask

  task automatic client_aligned(input int n, input longint index);
    check_state[n] = ALIGNED;
    check_last[n] = index;
    check_aligned_at[n] = cycle;
    check_releases[n]++;
    last_exit_group[n] = -1;
    set_exit_pointer(n);
    start_tracking(n);
  endtask

  task automatic client_word(input int n, input bit [127:0] word);
    longint index;
    longint found;
    if (word == REPLACEMENT) begin
      if (check_state[n] == ALIGNED) begin
        if (quiet && !check_disabled[n] && !check_suspend[n])
          fail($sformatf("member %0d client stream broke after word %0d with no re-acquire expected",
                         n, check_last[n]));
        check_state[n] = check_lenient[n] ? LENIENT : WAIT;
        check_breaks[n]++;
        last_break_cycle = cycle;
        last_exit_group[n] = -1;
      end
      return;
    end
    if (check_suspend[n])
      return;
    if (check_disabled[n]) begin
      if (cycle > check_grace[n])
        fail($sformatf("member %0d sent a client word while disabled", n));
      return;
    end
    case (check_state[n])
      ALIGNED: begin
        index = check_last[n] + 1;
        if (index < gen_words[n] && member_word(n, index) == word) begin
          check_last[n] = index;
          if (check_exit_pointer[n] < marker_count[n] &&
              marker_word[n][check_exit_pointer[n] % MARKER_RING] == index) begin
            marker_exit(n, marker_group[n][check_exit_pointer[n] % MARKER_RING]);
            check_exit_pointer[n]++;
          end
          return;
        end
        found = find_member_word(n, word, -1);
        fail($sformatf("member %0d client word: expected member word %0d %h, got %h (%s)",
                       n, index, member_word(n, index), word,
                       found < 0 ? "no member word" :
                       found < index ? $sformatf("member word %0d, repeated", found) :
                       $sformatf("member word %0d, %0d lost", found, found - index)));
        check_state[n] = LENIENT;
        if (found >= 0)
          client_aligned(n, found);
      end
      WAIT: begin
        for (longint k = marker_count[n] - 1; k >= 0 && k >= marker_count[n] - MARKER_RING; k--) begin
          if (marker_word[n][k % MARKER_RING] <= check_last[n])
            break;
          if (member_word(n, marker_word[n][k % MARKER_RING]) == word) begin
            client_aligned(n, marker_word[n][k % MARKER_RING]);
            release_group[n] = marker_group[n][k % MARKER_RING];
            release_bit[n] = marker_offset[n][k % MARKER_RING];
            marker_exit(n, marker_group[n][k % MARKER_RING]);
            check_exit_pointer[n] = k + 1;
            if (!quiet)
              note($sformatf("member %0d released on marker group %0d, marker bit %0d of word %0d",
                             n, marker_group[n][k % MARKER_RING], marker_offset[n][k % MARKER_RING],
                             marker_word[n][k % MARKER_RING]));
            return;
          end
        end
        found = find_member_word(n, word, -1);
        fail($sformatf("member %0d client restarted at %s, not at the word holding a marker's first bit",
                       n, found < 0 ? $sformatf("%h (no member word)", word) :
                       $sformatf("member word %0d (last was %0d)", found, check_last[n])));
        if (found >= 0)
          client_aligned(n, found);
      end
      default: begin
        found = find_member_word(n, word, check_last[n]);
        if (found < 0) begin
          fail($sformatf("member %0d client word %h is no member word after %0d", n, word, check_last[n]));
          return;
        end
        client_aligned(n, found);
      end
    endcase
  endtask

  // FREQUENCY WORD AGAINST CLIENT CADENCE
  // Each tracker assumes one lag between ctx_freq and the increment behind ctx_valid, and keeps
  // the interval of NCO phases that agree with every word enable seen. The increment is exactly
  // nominal plus ctx_freq shifted up by 24, so the right lag never runs out of phases.
  task automatic track_frequency(input int n);
    longint k;
    longint unsigned increment;
    longint unsigned threshold;
    bit valid;
    bit any;
    ring_valid[n][cycle % 16] = ctx_valid[n];
    freq_history[n][cycle % 64] = ctx_freq[n];
    ring_freq[n][cycle % 16] = ctx_freq[n];
    if (!track_active[n]) begin
      if (check_state[n] == ALIGNED && cycle == track_start[n]) begin
        track_active[n] = 1;
        for (int t = 0; t < TRACKERS; t++) begin
          track_low[n][t] = 0;
          track_high[n][t] = NCO_ONE - 1;
          track_alive[n][t] = 1;
        end
      end
      return;
    end
    if (check_state[n] != ALIGNED) begin
      track_active[n] = 0;
      return;
    end
    track_cycles[n]++;
    k = cycle - 6;
    valid = ring_valid[n][k % 16];
    any = 0;
    for (int t = 0; t < TRACKERS; t++) begin
      if (!track_alive[n][t])
        continue;
      increment = (NOMINAL_SINK + (u64'(longint'(signed'(ring_freq[n][(k - (t + LAG_LOW)) % 16]))) << 24))
                  & (NCO_ONE - 1);
      threshold = NCO_ONE - increment;
      if (valid) begin
        if (track_low[n][t] < threshold)
          track_low[n][t] = threshold;
        if (track_low[n][t] > track_high[n][t]) begin
          track_alive[n][t] = 0;
          continue;
        end
        track_low[n][t] = track_low[n][t] + increment - NCO_ONE;
        track_high[n][t] = track_high[n][t] + increment - NCO_ONE;
      end else begin
        if (track_high[n][t] >= threshold)
          track_high[n][t] = threshold - 1;
        if (track_low[n][t] > track_high[n][t]) begin
          track_alive[n][t] = 0;
          continue;
        end
        track_low[n][t] = track_low[n][t] + increment;
        track_high[n][t] = track_high[n][t] + increment;
      end
      any = 1;
    end
    if (!any && !track_failed[n]) begin
      track_failed[n] = 1;
      fail($sformatf("member %0d ctx_valid cadence disagrees with nominal + ctx_freq << 24 for every lag from %0d to %0d after %0d cycles",
                     n, LAG_LOW, LAG_LOW + TRACKERS - 1, track_cycles[n]));
    end
  endtask

  // FREQUENCY WORD THROUGH A RE-ACQUIRE
  // From the first replacement word of a re-acquire to the next release, ctx_freq must hold the
  // rounded integrator. The settle allows for the loop pipeline. The integrator is taken as the
  // value before the trigger less its proportional part, from a SKEW_FILL read, and the margin
  // allows for the fill moving between that read and the trigger.
  task automatic watch_freeze(input int n);
    int difference;
    case (freeze_step[n])
      1: begin
        if (check_state[n] != ALIGNED) begin
          freeze_step[n] = 2;
          freeze_break[n] = cycle;
        end
      end
      2: begin
        if (check_state[n] == ALIGNED) begin
          fail($sformatf("member %0d released %0d cycles after its client stream broke", n, cycle - freeze_break[n]));
          freeze_step[n] = 0;
        end else if (cycle >= freeze_break[n] + FREEZE_SETTLE) begin
          freeze_value[n] = ctx_freq[n];
          freeze_step[n] = 3;
        end
      end
      3: begin
        if (check_state[n] == ALIGNED) begin
          freeze_step[n] = 0;
          freeze_held[n]++;
          difference = int'(signed'(freeze_value[n])) - freeze_expect[n];
          note($sformatf("member %0d ctx_freq held at %0d for %0d cycles of re-acquire, %0d before the trigger, integrator about %0d",
                         n, int'(signed'(freeze_value[n])), cycle - freeze_break[n], int'(signed'(freeze_before[n])),
                         freeze_expect[n]));
          if (difference > FREEZE_MARGIN || difference < -FREEZE_MARGIN)
            fail($sformatf("member %0d ctx_freq held at %0d through a re-acquire, integrator about %0d before it",
                           n, int'(signed'(freeze_value[n])), freeze_expect[n]));
        end else if (ctx_freq[n] != freeze_value[n]) begin
          fail($sformatf("member %0d ctx_freq moved from %0d to %0d during a re-acquire, %0d cycles after the break",
                         n, int'(signed'(freeze_value[n])), int'(signed'(ctx_freq[n])), cycle - freeze_break[n]));
          freeze_step[n] = 0;
        end
      end
      default: ;
    endcase
  endtask

  // CORE CYCLE
  task automatic loopback(input int n);
    bit [127:0] word;
    longint slot;
    bit due;
    bit carry;
    if (core_armed && odu_tx_valid[n]) begin
      word = odu_tx_data[n];
      if (src_synced[n] && src_column[n] == 0 && src_row[n] == 0 &&
          (corrupt_fas[n] > 0 || (fas_every[n] > 0 && src_frames[n] % fas_every[n] == 0))) begin
        word[7:0] = ~word[7:0];
        if (corrupt_fas[n] > 0)
          corrupt_fas[n]--;
      end
      if (src_synced[n] && src_column[n] == 0 && src_row[n] == 2 && corrupt_bip[n] > 0) begin
        word[87:80] ^= corrupt_bip_mask[n];
        bip_injected_at[n][bip_injected[n] % 64] = $realtime + loop_delay[n] * core_period;
        bip_injected[n]++;
        corrupt_bip[n]--;
      end
      slot = loop_tail[n] % RING;
      loop_data[n][slot] = word;
      loop_due[n][slot] = cycle + loop_delay[n];
      loop_tail[n]++;
      if (loop_tail[n] - loop_head[n] >= RING)
        fail($sformatf("member %0d loopback ring overflow", n));
    end
    odu_rx_valid[n] = 0;
    // A slot that passes with no word delays every later word by one slot, at the same cadence
    slot = loop_head[n] + loop_lag[n];
    due = slot < loop_tail[n] && loop_due[n][slot % RING] <= cycle;
    // The source loop's wander stays in the words that wait, off the cadence of odu_rx. A stream
    // behind its cadence, after a stall or a cut in its lag, sends a word in every cycle until it
    // has caught up, as a stream on the source's own timing does.
    if (loop_own_cadence[n]) begin
      if (!loop_primed[n] && slot + CADENCE_MARGIN - 1 < loop_tail[n] &&
          loop_due[n][(slot + CADENCE_MARGIN - 1) % RING] <= cycle) begin
        loop_primed[n] = 1;
        loop_slots[n] = slot;
      end
      loop_phase[n] += cadence_increment;
      carry = loop_phase[n] >= NCO_ONE;
      loop_phase[n] &= NCO_ONE - 1;
      if (carry && loop_primed[n]) begin
        loop_slots[n]++;
        if (!due) begin
          fail($sformatf("member %0d has no container word waiting at a carry of the bench's cadence", n));
          loop_primed[n] = 0;
        end
      end
      due = due && loop_primed[n] && slot < loop_slots[n];
    end
    due = due && cycle >= loop_stall_until[n];
    if (due && (cycle < loop_hold_until[n] || (loop_skip[n] > 0 && !loop_skipped[n]))) begin
      loop_lag[n]++;
      if (cycle >= loop_hold_until[n])
        loop_skip[n]--;
      loop_skipped[n] = 1;
    end else if (due) begin
      loop_skipped[n] = 0;
      word = loop_data[n][loop_head[n] % RING];
      loop_head[n]++;
      if (loop_cut[n] > 0)
        loop_cut[n]--;
      else begin
        if (byte_offset[n] == 0)
          odu_rx_data[n] = word;
        else
          odu_rx_data[n] = (word << (8 * byte_offset[n])) | (loop_previous[n] >> (128 - 8 * byte_offset[n]));
        loop_previous[n] = word;
        odu_rx_valid[n] = 1;
      end
      if (loop_stop[n] > 0) begin
        loop_stall_until[n] = cycle + loop_stop[n] + 1;
        loop_stop[n] = 0;
      end
    end
  endtask

  // LOCKSTEP COMPARE
  // Members under the same stimulus must drive the same ports in every cycle. Data is compared
  // only while its valid is high.
  task automatic compare_members();
    string port;
    for (int n = 1; n < MEMBERS; n++) begin
      port = "";
      if (odu_tx_valid[n] != odu_tx_valid[0] || (odu_tx_valid[0] && odu_tx_data[n] != odu_tx_data[0]))
        port = "odu_tx";
      else if (ctx_valid[n] != ctx_valid[0] || (ctx_valid[0] && ctx_data[n] != ctx_data[0]))
        port = "ctx";
      else if (ctx_freq[n] != ctx_freq[0])
        port = "ctx_freq";
      if (port != "" && !lockstep_broken) begin
        lockstep_broken = 1;
        fail($sformatf("member %0d %s differs from member 0 under the same stimulus (odu_tx_valid %b/%b, ctx_valid %b/%b, ctx_freq %h/%h)",
                       n, port, odu_tx_valid[n], odu_tx_valid[0], ctx_valid[n], ctx_valid[0], ctx_freq[n], ctx_freq[0]));
      end
    end
  endtask

  always @(negedge core_clk) begin
    cycle++;
    if (reg_armed && !core_rst_n && $realtime - core_reset_fall > 4.0 * core_period)
      for (int n = 0; n < MEMBERS; n++)
        if (odu_tx_valid[n] || odu_tx_data[n] != 0 || ctx_valid[n] || ctx_data[n] != 0 || ctx_freq[n] != 0)
          fail($sformatf("member %0d container or client port not 0 during core reset", n));
    for (int n = 0; n < MEMBERS; n++) begin
      if (core_armed && odu_tx_valid[n]) begin
        odu_count[n]++;
        source_monitor(n, odu_tx_data[n]);
      end
      sent_last[n][cycle % RING] = src_last[n];
      loopback(n);
      if (core_armed) begin
        if (ctx_valid[n]) begin
          ctx_count[n]++;
          client_word(n, ctx_data[n]);
        end
        freq_sum[n] += longint'(signed'(ctx_freq[n]));
        freq_cycles[n]++;
        track_frequency(n);
        watch_freeze(n);
      end
    end
    for (int n = DUT_MEMBERS; n < MEMBERS; n++) begin
      spare_cycles++;
      if ((odu_tx_valid[n] || odu_tx_data[n] != 0 || ctx_valid[n] || ctx_data[n] != 0 || ctx_freq[n] != 0) &&
          !spare_failed[n]) begin
        spare_failed[n] = 1;
        fail($sformatf("member %0d of a %0d-member block drives its ports (odu_tx_valid %b, ctx_valid %b, ctx_freq %h)",
                       n, DUT_MEMBERS, odu_tx_valid[n], ctx_valid[n], ctx_freq[n]));
      end
      if (spare_copy) begin
        odu_rx_valid[n] = odu_rx_valid[0];
        odu_rx_data[n] = odu_rx_data[0];
      end
    end
    if (core_armed && lockstep_armed)
      compare_members();
    if (cluster_start >= 0 && cycle > cluster_start + window)
      close_cluster();
    if (violation_cycle >= 0 && cycle > violation_cycle + 400) begin
      if (last_break_cycle < violation_cycle)
        fail($sformatf("markers left outside the deskew window and no re-acquire followed: %s", violation_text));
      violation_cycle = -1;
    end
  end

  // REGISTER PORT
  realtime reg_reset_fall;
  bit ack_seen;
  bit [31:0] rdata_seen;
  int ack_after_request;
  int ack_rises;

  always @(posedge reg_ack)
    ack_rises++;

  // checked just after the rising edge, before the bench moves the request at the falling edge
  always @(posedge reg_clk) begin
    #0.1;
    if (reg_armed) begin
      if (reg_ack && !ack_seen) begin
        if (!reg_req)
          fail("reg_ack rose with no request");
        if (!reg_rst_n && $realtime - reg_reset_fall > 12.0)
          fail("reg_ack rose while reg_clk logic is in reset");
        if (!core_rst_n && $realtime - core_reset_fall > 16.0)
          fail("reg_ack rose while core_clk logic is in reset");
        if (reg_we && reg_rdata != 0)
          fail($sformatf("reg_rdata %h acknowledging a write, expected 0", reg_rdata));
      end else if (reg_rst_n && reg_rdata != rdata_seen) begin
        fail($sformatf("reg_rdata changed from %h to %h between acknowledges", rdata_seen, reg_rdata));
      end
      if (!reg_rst_n && $realtime - reg_reset_fall > 12.0 && reg_ack)
        fail("reg_ack high during reg_rst_n");

      // the acknowledge stays up until the request falls, then falls itself
      if (ack_seen && !reg_ack && reg_req && reg_rst_n)
        fail("reg_ack fell while reg_req was still high");
      ack_after_request = (reg_ack && !reg_req) ? ack_after_request + 1 : 0;
      if (ack_after_request == 16)
        fail("reg_ack still high 16 reg_clk cycles after reg_req fell");
    end
    ack_seen = reg_ack;
    rdata_seen = reg_rdata;
  end

  // Issue at the current time when now is set, else at the next falling edge of reg_clk. The
  // request stays up for linger more cycles after its acknowledge.
  task automatic reg_access(input bit we, input bit [15:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, input bit now = 0, input int linger = 0);
    int waited;
    if (!now)
      @(negedge reg_clk);
    reg_req = 1;
    reg_we = we;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!reg_ack && waited < 4000);
    if (!reg_ack) begin
      fail($sformatf("register %s of %h got no acknowledge", we ? "write" : "read", address));
      reg_req = 0;
      read_data = 0;
      return;
    end
    read_data = reg_rdata;
    repeat (linger)
      @(negedge reg_clk);
    reg_req = 0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack && waited < 4000);
    if (reg_ack)
      fail($sformatf("reg_ack of %h never fell", address));
  endtask

  task automatic reg_write(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] ignored;
    reg_access(1, address, data, ignored);
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] data);
    reg_access(0, address, 0, data);
  endtask

  task automatic expect_reg(input bit [15:0] address, input bit [31:0] mask, input bit [31:0] value,
                            input string what);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  task automatic write_overhead(input int n, input int row, input bit [31:0] value);
    tx_overhead_old[n][row] = tx_overhead[n][row];
    tx_overhead[n][row] = value;
    reg_write(member_base(n) + TX_OH0 + 16'(row), value);
  endtask

  // RESETS
  task automatic core_reset_alone(input int cycles);
    #(real'(random_range(0, 999)) * 0.001);
    core_rst_n = 0;
    core_reset_fall = $realtime;
    core_armed = 0;
    #(cycles * core_period);
    core_rst_n = 1;
  endtask

  task automatic rearm_core();
    for (int n = 0; n < MEMBERS; n++) begin
      src_synced[n] = 0;
      src_after_reset[n] = 1;
      src_gap[n] = 1;
      src_floor[n] = 0;
      if (check_state[n] == ALIGNED) begin
        check_state[n] = WAIT;
        check_breaks[n]++;
      end
      last_exit_group[n] = -1;
      track_active[n] = 0;
      for (int row = 0; row < 4; row++) begin
        tx_overhead[n][row] = 0;
        tx_overhead_old[n][row] = 0;
      end
      loop_head[n] = loop_tail[n];
      loop_lag[n] = 0;
      loop_skip[n] = 0;
      loop_hold_until[n] = 0;
      loop_stop[n] = 0;
      loop_primed[n] = 0;
      loop_previous[n] = 0;
    end
    last_break_cycle = cycle;
    core_armed = 1;
  endtask

  task automatic member_reset_alone(input int n, input int cycles, input bit [31:0] status_after = 0,
                                    input bit read_after = 0);
    bit [31:0] data;
    #(real'(random_range(0, 999)) * 0.001);
    mrx_rst_n[n] = 0;
    #(cycles * member_period(n));
    @(negedge reg_clk);
    mrx_rst_n[n] = 1;
    src_floor[n] = gen_words[n] - 1;
    src_gap[n] = 1;
    if (read_after) begin
      reg_access(0, member_base(n) + STATUS, 0, data, 1);
      if (data[5:4] == 2)
        fail($sformatf("member %0d FIFO reads RUN in the first access after its reset (STATUS %h)", n, data));
    end
  endtask

  task automatic reg_reset_alone(input int cycles);
    #(real'(random_range(0, 999)) * 0.001);
    reg_rst_n = 0;
    reg_reset_fall = $realtime;
    reg_req = 0;
    #(cycles * 4.0);
    @(negedge reg_clk);
    reg_rst_n = 1;
  endtask

  // BRING-UP AND WAITS
  task automatic program_settings();
    reg_write(MARKER_SPACING, spacing);
    reg_write(DESKEW_WINDOW, window);
    for (int n = 0; n < MEMBERS; n++)
      for (int row = 0; row < 4; row++)
        write_overhead(n, row, lockstep_run ? {8'hA5, 8'(row), 16'hC0DE ^ 16'(row)} :
                                              {8'(n), 8'(row), 16'hC0DE ^ 16'(n * 4 + row)});
  endtask

  // MEMBER_ENABLE last, after the spacing, overhead fields and gains, so that no member enters the
  // deskew before they are set.
  task automatic program_group(input bit [3:0] enable);
    program_settings();
    reg_write(MEMBER_ENABLE, {28'h0, enable});
  endtask

  // With MEMBER_ENABLE at its reset value, every member in AM lock for two marker periods must
  // still be IDLE, and its client port must carry the replacement alone.
  task automatic expect_idle_until_enabled(input real timeout_ns);
    bit [31:0] data;
    realtime start;
    start = $realtime;
    do
      reg_read(DESKEW_STATUS, data);
    while (data[15:12] != 4'hF && $realtime - start < timeout_ns);
    if (data[15:12] != 4'hF)
      fail($sformatf("DESKEW_STATUS %h: not every member in AM lock within %0.0f ns", data, timeout_ns));
    #(2.0 * real'(spacing) * member_period(0));
    expect_reg(DESKEW_STATUS, 32'hFFFF_FFFF, 32'h0000_F000, "deskew with every member in AM lock and none enabled");
    for (int n = 0; n < MEMBERS; n++)
      expect_reg(member_base(n) + STATUS, 32'h700, 0, $sformatf("member %0d sink mode before it is enabled", n));
  endtask

  task automatic set_disabled_checks(input bit disabled);
    for (int n = 0; n < MEMBERS; n++) begin
      check_disabled[n] = disabled;
      check_grace[n] = cycle;
      check_state[n] = WAIT;
    end
  endtask

  // Wait until every member of the mask is aligned and stays so for hold_ns.
  task automatic wait_stable(input bit [3:0] mask, input real timeout_ns, input real hold_ns = 3000.0);
    realtime start;
    realtime since;
    bit all;
    start = $realtime;
    since = -1.0;
    while ($realtime - start < timeout_ns) begin
      @(negedge core_clk);
      all = 1;
      for (int n = 0; n < MEMBERS; n++)
        if (mask[n] && check_state[n] != ALIGNED)
          all = 0;
      if (!all)
        since = -1.0;
      else if (since < 0)
        since = $realtime;
      else if ($realtime - since >= hold_ns)
        return;
    end
    fail($sformatf("members %b not aligned and stable within %0.0f ns (states %0d %0d %0d %0d)", mask, timeout_ns,
                   check_state[0], check_state[1], check_state[2], check_state[3]));
  endtask

  task automatic check_running(input bit [3:0] mask);
    bit [31:0] data;
    reg_read(DESKEW_STATUS, data);
    if (!data[0] || data[11:8] != mask || (data[15:12] & mask) != mask)
      fail($sformatf("DESKEW_STATUS %h: expected group running, running mask %b, AM lock on %b", data, mask, mask));
    for (int n = 0; n < MEMBERS; n++) begin
      if (!mask[n])
        continue;
      reg_read(member_base(n) + SKEW_FILL, data);
      if (data[25:16] < 8 || data[25:16] > 511 || data[9:0] > 511)
        fail($sformatf("member %0d SKEW_FILL %h: target must be 8..511 words, fill at most 511", n, data));
      reg_read(member_base(n) + STATUS, data);
      if (data[2:0] != 3'b111 || data[5:4] != 2 || data[9:8] != 2)
        fail($sformatf("member %0d STATUS %h: expected in frame, block and AM lock, FIFO and sink running", n, data));
    end
  endtask

  // Poll a member's STATUS until the masked bits read value.
  task automatic wait_status(input int n, input bit [31:0] mask, input bit [31:0] value, input real timeout_ns);
    bit [31:0] data;
    realtime start;
    start = $realtime;
    do begin
      reg_read(member_base(n) + STATUS, data);
    end while ((data & mask) != value && $realtime - start < timeout_ns);
    if ((data & mask) != value)
      fail($sformatf("member %0d STATUS %h: bits %h never read %h", n, data, mask, value));
  endtask

  task automatic check_member_events(input int n, input bit [31:0] expected, input bit [31:0] mask);
    bit [31:0] data;
    reg_read(member_base(n) + EVENTS, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("member %0d EVENTS %h, expected %h under mask %h", n, data, expected, mask));
  endtask

  task automatic check_overhead_received(input int n);
    bit [31:0] data;
    for (int row = 0; row < 4; row++) begin
      reg_read(member_base(n) + RX_OH0 + 16'(row), data);
      if (data != tx_overhead[n][row])
        fail($sformatf("member %0d RX_OH%0d %h, sent %h", n, row, data, tx_overhead[n][row]));
    end
  endtask

  function automatic real member_gbps(input longint words, input realtime ns);
    return real'(words) * 128.0 / ns;
  endfunction

  // Measure container and client rates over ns; returns the lowest of each.
  task automatic measure_rates(input real ns, output real odu_low, output real ctx_low, input bit [3:0] mask);
    longint odu_start [MEMBERS];
    longint ctx_start [MEMBERS];
    longint sum_start [MEMBERS];
    longint cycles_start [MEMBERS];
    realtime start;
    real odu_rate;
    real ctx_rate;
    real predicted;
    real counted;
    @(negedge core_clk);
    start = $realtime;
    for (int n = 0; n < MEMBERS; n++) begin
      odu_start[n] = odu_count[n];
      ctx_start[n] = ctx_count[n];
      sum_start[n] = freq_sum[n];
      cycles_start[n] = freq_cycles[n];
    end
    #(ns);
    @(negedge core_clk);
    odu_low = 1.0e9;
    ctx_low = 1.0e9;
    for (int n = 0; n < MEMBERS; n++) begin
      if (!mask[n])
        continue;
      odu_rate = member_gbps(odu_count[n] - odu_start[n], $realtime - start);
      ctx_rate = member_gbps(ctx_count[n] - ctx_start[n], $realtime - start);
      // words the NCO must give from its increments, against words counted
      predicted = (real'(NOMINAL_SINK) * real'(freq_cycles[n] - cycles_start[n]) +
                   real'(freq_sum[n] - sum_start[n]) * 16777216.0) / real'(NCO_ONE);
      counted = real'(ctx_count[n] - ctx_start[n]);
      note($sformatf("member %0d: container %0.3f Gb/s, client %0.3f Gb/s, client words %0.0f, from ctx_freq %0.1f",
                     n, odu_rate, ctx_rate, counted, predicted));
      if (predicted - counted > 2.5 || counted - predicted > 2.5)
        fail($sformatf("member %0d client rate %0.0f words disagrees with ctx_freq, which gives %0.1f",
                       n, counted, predicted));
      if (odu_rate < odu_low)
        odu_low = odu_rate;
      if (ctx_rate < ctx_low)
        ctx_low = ctx_rate;
    end
  endtask

  // FREQUENCY WORD ACTIVITY
  // Counts the changes of ctx_freq over ns and their sizes, with the rate per microsecond and per
  // container frame sent. One step is 2^24 / NOMINAL_SINK of the client word rate.
  task automatic measure_frequency_steps(input real ns, input bit [3:0] mask);
    bit [23:0] previous [MEMBERS];
    longint changes [MEMBERS];
    longint words [MEMBERS];
    int largest [MEMBERS];
    int steps [$];
    int step;
    int largest_all;
    real step_ppm;
    real microseconds;
    real per_us;
    real per_frame;
    real per_us_high;
    real per_frame_high;
    longint changes_high;
    realtime start;
    @(negedge core_clk);
    start = $realtime;
    for (int n = 0; n < MEMBERS; n++) begin
      previous[n] = ctx_freq[n];
      changes[n] = 0;
      words[n] = 0;
      largest[n] = 0;
    end
    while ($realtime - start < ns) begin
      @(negedge core_clk);
      for (int n = 0; n < MEMBERS; n++) begin
        if (!mask[n])
          continue;
        if (odu_tx_valid[n])
          words[n]++;
        if (ctx_freq[n] != previous[n]) begin
          step = int'(signed'(ctx_freq[n])) - int'(signed'(previous[n]));
          if (step < 0)
            step = -step;
          steps.push_back(step);
          changes[n]++;
          if (step > largest[n])
            largest[n] = step;
          previous[n] = ctx_freq[n];
        end
      end
    end

    // per member and worst member
    step_ppm = 16777216.0 / real'(NOMINAL_SINK) * 1.0e6;
    microseconds = ($realtime - start) / 1000.0;
    largest_all = 0;
    changes_high = 0;
    per_us_high = 0.0;
    per_frame_high = 0.0;
    for (int n = 0; n < MEMBERS; n++) begin
      if (!mask[n])
        continue;
      per_us = real'(changes[n]) / microseconds;
      per_frame = words[n] > 0 ? real'(changes[n]) * real'(FRAME_WORDS) / real'(words[n]) : 0.0;
      note($sformatf("member %0d ctx_freq: %0d changes in %0.1f us, %0.3f per us, %0.3f per container frame, largest step %0d (%0.2f ppm)",
                     n, changes[n], microseconds, per_us, per_frame, largest[n], real'(largest[n]) * step_ppm));
      if (changes[n] > changes_high)
        changes_high = changes[n];
      if (per_us > per_us_high)
        per_us_high = per_us;
      if (per_frame > per_frame_high)
        per_frame_high = per_frame;
      if (largest[n] > largest_all)
        largest_all = largest[n];
    end
    steps.sort();
    $display("FIGURE ctx_freq_changes %0d", changes_high);
    $display("FIGURE ctx_freq_changes_per_us %0.3f", per_us_high);
    $display("FIGURE ctx_freq_changes_per_frame %0.3f", per_frame_high);
    $display("FIGURE ctx_freq_step_max_lsb %0d", largest_all);
    $display("FIGURE ctx_freq_step_max_ppm %0.3f", real'(largest_all) * step_ppm);
    if (steps.size() > 0) begin
      $display("FIGURE ctx_freq_step_median_lsb %0d", steps[steps.size() / 2]);
      $display("FIGURE ctx_freq_step_median_ppm %0.3f", real'(steps[steps.size() / 2]) * step_ppm);
    end
  endtask

  task automatic expect_rates(input real ns, input bit [3:0] mask);
    real odu_low;
    real ctx_low;
    real expected;
    measure_rates(ns, odu_low, ctx_low, mask);
    for (int n = 0; n < MEMBERS; n++)
      if (mask[n]) begin
        expected = MEMBER_MHZ * (1.0 + member_ppm[n] * 1.0e-6) * 0.128;
        if (ctx_low < expected * 0.9995 || odu_low < expected * 239.0 / 238.0 * 0.9995)
          fail($sformatf("rates %0.3f / %0.3f Gb/s below the member rate %0.3f Gb/s", odu_low, ctx_low, expected));
        break;
      end
  endtask

  function automatic bit freq_seen(input int n, input bit [23:0] value);
    for (int k = 0; k < 64; k++)
      if (freq_history[n][k] == value)
        return 1;
    return 0;
  endfunction

  // Sample the skew and FIFO fills and the frequency word of every member while traffic runs.
  task automatic trace_fills(input real ns, input bit [3:0] mask);
    int low [MEMBERS];
    int high [MEMBERS];
    int fifo_low [MEMBERS];
    int fifo_high [MEMBERS];
    int deviation;
    bit [31:0] data;
    realtime start;
    for (int n = 0; n < MEMBERS; n++) begin
      low[n] = 1000;
      high[n] = -1000;
      fifo_low[n] = 1000;
      fifo_high[n] = -1;
    end
    start = $realtime;
    while ($realtime - start < ns) begin
      for (int n = 0; n < MEMBERS; n++) begin
        if (!mask[n])
          continue;
        reg_read(member_base(n) + SKEW_FILL, data);
        deviation = int'(data[9:0]) - int'(data[25:16]);
        if (deviation < low[n])
          low[n] = deviation;
        if (deviation > high[n])
          high[n] = deviation;
        if (data[9:0] == 0 || deviation > 24 || deviation < -24)
          fail($sformatf("member %0d skew buffer fill %0d against target %0d", n, data[9:0], data[25:16]));
        reg_read(member_base(n) + FIFO_FILL, data);
        if (int'(data[6:0]) < fifo_low[n])
          fifo_low[n] = int'(data[6:0]);
        if (int'(data[6:0]) > fifo_high[n])
          fifo_high[n] = int'(data[6:0]);
        if (data[6:0] < 8 || data[6:0] > 56)
          fail($sformatf("member %0d source FIFO fill %0d, far from half full", n, data[6:0]));
        reg_read(member_base(n) + CTX_FREQ, data);
        if (!freq_seen(n, data[23:0]))
          fail($sformatf("member %0d CTX_FREQ reads %h, not a value ctx_freq%0d had in the last 64 cycles", n, data, n));
      end
    end
    for (int n = 0; n < MEMBERS; n++)
      if (mask[n])
        note($sformatf("member %0d skew fill from target %0d to %0d words, FIFO fill %0d to %0d",
                       n, low[n], high[n], fifo_low[n], fifo_high[n]));
  endtask

  task automatic check_integrator_sign(input int sign);
    bit [31:0] data;
    for (int n = 0; n < MEMBERS; n++) begin
      reg_read(member_base(n) + SRC_INTEGRATOR, data);
      if ((sign > 0 && signed'(data) <= 0) || (sign < 0 && signed'(data) >= 0))
        fail($sformatf("member %0d SRC_INTEGRATOR %h has the wrong sign for a member at %0.0f ppm", n, data, member_ppm[n]));
    end
  endtask

  // kp is the sink proportional shift in force, at least 24. Until its release measure has set
  // the fill target, a member's loop does not steer and has no proportional part.
  task automatic arm_freeze(input int kp, output int held [MEMBERS]);
    bit [31:0] data;
    int error [MEMBERS];
    for (int n = 0; n < MEMBERS; n++) begin
      reg_read(member_base(n) + SKEW_FILL, data);
      error[n] = int'(data[9:0]) - int'(data[25:16]);
      if (cycle < check_aligned_at[n] + TARGET_CYCLES + 8)
        error[n] = 0;
    end
    for (int n = 0; n < MEMBERS; n++) begin
      freeze_before[n] = ctx_freq[n];
      freeze_expect[n] = int'(signed'(ctx_freq[n])) - (error[n] << (kp - 24));
      freeze_step[n] = 1;
      held[n] = freeze_held[n];
    end
  endtask

  task automatic check_freeze(input int held [MEMBERS]);
    for (int n = 0; n < MEMBERS; n++) begin
      if (freeze_held[n] == held[n])
        fail($sformatf("member %0d: no re-acquire from break to release seen on its client port", n));
      freeze_step[n] = 0;
    end
  endtask

  // Marker exit of member n against the mean exit of the others, in core cycles, over the next
  // groups that every member sends.
  task automatic measure_exit_offset(input int n, input int groups, output real mean, output real low,
                                     output real high);
    int group;
    bit all;
    real others;
    real offset;
    mean = 0.0;
    low = 1.0e9;
    high = -1.0e9;
    group = latest_group + 1;
    for (int k = 0; k < groups; k++, group++) begin
      wait_group_exit(group, 4'hF, all);
      if (!all)
        return;
      others = 0.0;
      for (int m = 0; m < MEMBERS; m++)
        if (m != n)
          others += real'(exit_at[m][group % MARKER_RING]);
      offset = real'(exit_at[n][group % MARKER_RING]) - others / real'(MEMBERS - 1);
      mean += offset / real'(groups);
      if (offset < low)
        low = offset;
      if (offset > high)
        high = offset;
    end
  endtask

  // SETUP
  task automatic init_bench();
    error_count = 0;
    cycle = 0;
    core_armed = 0;
    reg_armed = 0;
    quiet = 0;
    last_break_cycle = -1;
    violation_cycle = -1;
    window_violations = 0;
    clusters_checked = 0;
    cluster_start = -1;
    cluster_group = 0;
    cluster_leader = 0;
    latest_group = -1;
    target_group = -1;
    target_watch = 0;
    target_reading = 0;
    ack_seen = 0;
    rdata_seen = 0;
    ack_after_request = 0;
    ack_rises = 0;
    lockstep_armed = 0;
    lockstep_broken = 0;
    spacing = 1089;
    window = 8;
    cadence_increment = NOMINAL_SOURCE;
    first_group_word = 24;
    core_reset_fall = 0;
    reg_reset_fall = 0;
    spare_cycles = 0;
    for (int n = 0; n < MEMBERS; n++) begin
      member_ppm[n] = 0.0;
      loop_delay[n] = 10 + 40 * n;
      byte_offset[n] = 3 * n;
      marker_bit[n] = 17 * n;
      member_clock_on[n] = 1;
      member_retime[n] = 0;
      gen_bad_headers[n] = 0;
      gen_drop_markers[n] = 0;
      gen_insert_bits[n] = 0;
      gen_words[n] = 0;
      marker_count[n] = 0;
      loop_head[n] = 0;
      loop_tail[n] = 0;
      loop_previous[n] = 0;
      loop_stall_until[n] = 0;
      loop_lag[n] = 0;
      loop_skip[n] = 0;
      loop_skipped[n] = 0;
      loop_hold_until[n] = 0;
      loop_own_cadence[n] = 0;
      loop_phase[n] = 0;
      loop_slots[n] = 0;
      loop_stop[n] = 0;
      loop_primed[n] = 0;
      loop_cut[n] = 0;
      corrupt_fas[n] = 0;
      fas_every[n] = 0;
      corrupt_bip[n] = 0;
      corrupt_bip_mask[n] = 0;
      bip_injected[n] = 0;
      src_synced[n] = 0;
      src_row[n] = 0;
      src_column[n] = 0;
      src_frames[n] = 0;
      src_mfas[n] = 0;
      src_bip_now[n] = 0;
      src_bip_old[n] = 0;
      src_bip_new[n] = 0;
      src_after_reset[n] = 1;
      src_last[n] = -1;
      src_gap[n] = 1;
      src_quiet[n] = 1;
      src_replacement_only[n] = 0;
      src_floor[n] = 0;
      src_segments[n] = 0;
      src_skip_allowed[n] = 0;
      src_skips[n] = 0;
      src_jump[n] = -1;
      src_lag[n] = -1;
      freeze_step[n] = 0;
      freeze_held[n] = 0;
      arrive_next[n] = 0;
      release_group[n] = -1;
      release_bit[n] = 0;
      release_target[n] = 0;
      for (int k = 0; k < MARKER_RING; k++) begin
        exit_tag[n][k] = -1;
        arrive_tag[n][k] = -1;
      end
      for (int row = 0; row < 4; row++) begin
        tx_overhead[n][row] = 0;
        tx_overhead_old[n][row] = 0;
      end
      check_state[n] = WAIT;
      check_lenient[n] = 0;
      check_suspend[n] = 0;
      check_disabled[n] = 0;
      check_grace[n] = 0;
      check_last[n] = -1;
      check_exit_pointer[n] = 0;
      check_aligned_at[n] = 0;
      check_breaks[n] = 0;
      check_releases[n] = 0;
      startup_breaks[n] = 0;
      last_exit_group[n] = -1;
      common_start[n] = 1;
      cluster_expected[n] = 0;
      cluster_exited[n] = 0;
      odu_count[n] = 0;
      ctx_count[n] = 0;
      freq_sum[n] = 0;
      freq_cycles[n] = 0;
      track_active[n] = 0;
      track_start[n] = 0;
      track_cycles[n] = 0;
      track_failed[n] = 0;
      for (int k = 0; k < 16; k++) begin
        ring_valid[n][k] = 0;
        ring_freq[n][k] = 0;
      end
      for (int k = 0; k < 64; k++)
        freq_history[n][k] = 0;
      mrx_rst_n[n] = 0;
      odu_rx_valid[n] = 0;
      odu_rx_data[n] = '0;
      spare_failed[n] = 0;
    end
    core_rst_n = 0;
    reg_rst_n = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
  endtask

  // Resets are held from time zero with every clock running, then released at their minimum
  // length or a little longer.
  task automatic power_up(input bit minimum);
    for (int n = 0; n < MEMBERS; n++)
      start_member_stream(n);
    clocks_started = 1;
    #(real'(random_range(0, 3000)) * 0.001);
    core_rst_n = 0;
    reg_rst_n = 0;
    for (int n = 0; n < MEMBERS; n++)
      mrx_rst_n[n] = 0;
    core_reset_fall = $realtime;
    reg_reset_fall = $realtime;
    fork
      begin
        #((minimum ? 32 : 40) * core_period);
        core_rst_n = 1;
      end
      begin
        #((minimum ? 8 : 10) * 4.0);
        reg_rst_n = 1;
      end
      begin
        #((minimum ? 16 : 20) * member_period(0) * 1.001);
        for (int n = 0; n < MEMBERS; n++)
          mrx_rst_n[n] = 1;
      end
    join
    @(negedge core_clk);
    rearm_core();
    reg_armed = 1;
  endtask

  // TESTS
  task automatic test_workload();
    real odu_low;
    real ctx_low;
    bit [31:0] count;
    bit [31:0] events;
    loop_delay = '{17, 95, 240, 160};
    byte_offset = '{0, 7, 13, 4};
    marker_bit = '{5, 77, 30, 120};
    power_up(0);
    program_group(4'hF);
    wait_stable(4'hF, 30000.0);
    quiet = 1;
    check_running(4'hF);
    for (int n = 0; n < MEMBERS; n++) begin
      check_overhead_received(n);
      expect_reg(member_base(n) + BIP_ERRORS, 32'hFFFF_FFFF, 0, "BIP-8 errors in clean traffic");
    end
    // staggered lock at start may leave events behind
    reg_read(DESKEW_EVENTS, events);
    reg_read(REACQUIRE_COUNT, count);
    note($sformatf("start-up: DESKEW_EVENTS %h, REACQUIRE_COUNT %0d", events, count[15:0]));

    // A member that runs before the others lock is cut when their late joins re-acquire the
    // group. Only a re-acquire may break a client stream here.
    for (int n = 0; n < MEMBERS; n++) begin
      if (check_breaks[n] > int'(count[15:0]))
        fail($sformatf("member %0d client stream broke %0d times at start-up with %0d re-acquires",
                       n, check_breaks[n], count[15:0]));
      startup_breaks[n] = check_breaks[n];
    end
    reg_write(DESKEW_EVENTS, 32'hF_FFFF);
    fork
      measure_rates(40000.0, odu_low, ctx_low, 4'hF);
      trace_fills(39000.0, 4'hF);
      measure_frequency_steps(40000.0, 4'hF);
    join
    $display("FIGURE odu_gbps %0.3f", odu_low);
    $display("FIGURE ctx_gbps %0.3f", ctx_low);
    if (odu_low < 103.4 || ctx_low < 103.0)
      fail($sformatf("throughput %0.3f / %0.3f Gb/s below 103.4 / 103.0", odu_low, ctx_low));
    expect_reg(REACQUIRE_COUNT, 32'hFFFF, count, "re-acquire in sustained traffic");
    expect_reg(DESKEW_EVENTS, 32'hF_FFFF, 0, "deskew events in sustained traffic");
    for (int n = 0; n < MEMBERS; n++)
      check_member_events(n, 0, 32'h3F);
    check_running(4'hF);
  endtask

  // Common +100 ppm, markers at word bits 0, 62, 63 and 72. The odd spacing moves each later
  // marker row to the other half of the 256-bit row, so each member compares at p and p+128.
  task automatic test_ppm_plus();
    bit [31:0] count_before;
    bit [31:0] count_after;
    bit [31:0] data;
    int held [MEMBERS];
    member_ppm = '{100.0, 100.0, 100.0, 100.0};
    marker_bit = '{0, 62, 63, 72};
    loop_delay = '{0, 45, 90, 135};
    byte_offset = '{3, 15, 0, 8};
    power_up(0);
    program_group(4'hF);
    wait_stable(4'hF, 30000.0);
    check_running(4'hF);
    quiet = 1;
    fork
      expect_rates(15000.0, 4'hF);
      trace_fills(14000.0, 4'hF);
    join
    check_integrator_sign(1);
    quiet = 0;
    for (int k = 0; k < 4; k++) begin
      reg_read(REACQUIRE_COUNT, count_before);
      // starve the latest member for a moment; its buffer underruns and the group re-acquires
      arm_freeze(32, held);
      loop_stall_until[3] = cycle + 60;
      #(real'(random_range(600, 1800)));
      wait_stable(4'hF, 20000.0, 2500.0);
      check_freeze(held);
      reg_read(REACQUIRE_COUNT, count_after);
      // the flush can split a marker group, so a second attempt may follow an overflow
      if (count_after[15:0] - count_before[15:0] < 1 || count_after[15:0] - count_before[15:0] > 3)
        fail($sformatf("REACQUIRE_COUNT went from %0d to %0d after one underrun", count_before[15:0], count_after[15:0]));
      reg_read(DESKEW_EVENTS, data);
      if (!data[15])
        fail($sformatf("DESKEW_EVENTS %h: no underrun flagged for member 3", data));
      reg_write(DESKEW_EVENTS, data);
      expect_reg(DESKEW_EVENTS, 32'hF_FFFF, 0, "events after clearing");
    end
    quiet = 1;
    fork
      expect_rates(15000.0, 4'hF);
      trace_fills(14000.0, 4'hF);
    join
    check_running(4'hF);
    delay_step();
  endtask

  // A step in one member's loopback delay after the release. Within the window the fill targets
  // take up the step at the next marker group, so the markers leave together again with no
  // event. Beyond it the window miss re-acquires. The sink loops run at kp 36 here, which moves
  // the fill in about 4,000 cycles, so the step shows briefly before the targets follow.
  task automatic delay_step();
    bit [31:0] count;
    bit [31:0] data;
    real offset_start;
    real offset_end;
    real low;
    real high;
    realtime start;
    for (int n = 0; n < MEMBERS; n++)
      reg_write(member_base(n) + SINK_GAINS, 32'h0000_1424);
    reg_write(DESKEW_EVENTS, 32'hF_FFFF);
    reg_read(REACQUIRE_COUNT, count);
    #(5000.0);
    measure_exit_offset(0, 6, offset_start, low, high);
    note($sformatf("member 0 markers leave %0.2f cycles after the others (%0.2f to %0.2f)", offset_start, low, high));

    // within the window
    loop_delay[0] += 4;
    #(16000.0);
    measure_exit_offset(0, 6, offset_end, low, high);
    note($sformatf("after a 4-cycle delay step member 0 markers leave %0.2f cycles after the others (%0.2f to %0.2f)",
                   offset_end, low, high));
    if (offset_end - offset_start > REALIGN_CYCLES || offset_end - offset_start < -REALIGN_CYCLES ||
        high - offset_start > REALIGN_CYCLES || low - offset_start < -REALIGN_CYCLES)
      fail($sformatf("a 4-cycle delay step moved member 0's markers by %0.2f cycles (%0.2f to %0.2f) at its client port",
                     offset_end - offset_start, low - offset_start, high - offset_start));
    expect_reg(DESKEW_EVENTS, 32'hF_FFFF, 0, "deskew events after a delay step within the window");
    expect_reg(REACQUIRE_COUNT, 32'hFFFF, count, "re-acquire after a delay step within the window");
    for (int n = 0; n < MEMBERS; n++)
      check_member_events(n, 0, 32'h3F);

    // beyond the window
    quiet = 0;
    loop_delay[0] += 20;
    start = $realtime;
    while (check_state[0] == ALIGNED && $realtime - start < 30000.0)
      @(negedge core_clk);
    note($sformatf("member 0 client stream broke %0.0f ns after a further 20-cycle delay step", $realtime - start));
    wait_stable(4'hF, 30000.0, 2500.0);
    reg_read(DESKEW_EVENTS, data);
    if (data[19:0] != 20'h00010)
      fail($sformatf("DESKEW_EVENTS %h after a delay step beyond the window, expected the window miss of member 0 alone", data));
    reg_read(REACQUIRE_COUNT, data);
    if (data[15:0] - count[15:0] < 1 || data[15:0] - count[15:0] > 3)
      fail($sformatf("REACQUIRE_COUNT %0d -> %0d after a delay step beyond the window", count[15:0], data[15:0]));
    reg_write(DESKEW_EVENTS, 32'hF_FFFF);
    quiet = 1;
    trace_fills(4000.0, 4'hF);
    check_running(4'hF);
  endtask

  // Common -100 ppm with the longest skew that fits, then a skew beyond the buffer.
  task automatic test_ppm_minus();
    bit [31:0] data;
    bit [31:0] count;
    member_ppm = '{-100.0, -100.0, -100.0, -100.0};
    marker_bit = '{127, 100, 62, 0};
    loop_delay = '{0, 640, 310, 15};
    byte_offset = '{11, 2, 6, 14};
    spacing = 2112;
    power_up(0);
    program_group(4'hF);
    wait_stable(4'hF, 40000.0);
    quiet = 1;
    check_running(4'hF);
    reg_read(member_base(1) + SKEW_FILL, data);
    note($sformatf("latest member SKEW_FILL %h (fill %0d, target %0d)", data, data[9:0], data[25:16]));
    if (data[25:16] < 8 || data[25:16] > 24)
      fail($sformatf("latest member released with fill target %0d, expected 8 and a few words", data[25:16]));
    reg_read(member_base(0) + SKEW_FILL, data);
    note($sformatf("earliest member SKEW_FILL %h (fill %0d, target %0d)", data, data[9:0], data[25:16]));
    if (data[25:16] < 470 || data[25:16] > 511)
      fail($sformatf("earliest member fill target %0d, expected the 485-word skew plus 8", data[25:16]));
    fork
      expect_rates(20000.0, 4'hF);
      trace_fills(19000.0, 4'hF);
    join
    check_integrator_sign(-1);
    // beyond the buffer: the held member must overflow and the group keep re-acquiring
    reg_read(REACQUIRE_COUNT, count);
    quiet = 0;
    loop_delay[1] = 1060;
    #(12000.0);
    for (int n = 0; n < MEMBERS; n++)
      if (check_state[n] == ALIGNED)
        fail($sformatf("member %0d released with 803 words of skew, more than the buffer holds", n));
    reg_read(DESKEW_EVENTS, data);
    if (data[11:8] == 0)
      fail($sformatf("DESKEW_EVENTS %h: no overflow with a skew beyond the buffer", data));
    reg_read(REACQUIRE_COUNT, data);
    if (data[15:0] - count[15:0] < 2)
      fail($sformatf("REACQUIRE_COUNT %0d -> %0d: expected repeated re-acquires", count[15:0], data[15:0]));
    reg_write(DESKEW_EVENTS, 32'hF_FFFF);
    loop_delay[1] = 640;
    wait_stable(4'hF, 40000.0);
    quiet = 1;
    check_running(4'hF);
    trace_fills(5000.0, 4'hF);
  endtask

  // Release targets, read after each release of every member, before the next marker group
  task automatic read_release_targets();
    int seen;
    bit all;
    bit [31:0] data;
    seen = total_releases();
    while (target_watch) begin
      @(negedge core_clk);
      all = target_watch && total_releases() != seen;
      for (int n = 0; n < MEMBERS; n++)
        if (check_state[n] != ALIGNED)
          all = 0;
      if (!all)
        continue;
      seen = total_releases();
      target_reading = 1;
      for (int n = 0; n < MEMBERS; n++) begin
        reg_read(member_base(n) + SKEW_FILL, data);
        release_target[n] = int'(data[25:16]);
      end
      target_group = release_group[0];
      target_reading = 0;
    end
  endtask

  // Members at different ppm drift apart; the deskew must flag it and re-acquire, never slip a word.
  // The fill targets follow the drift at each marker group, so the client markers stay together,
  // and a window miss must come from a marker group whose changes spread by DESKEW_WINDOW + 2 words
  // or more. The 2 words are the cadence phases at the counts, each change being within a word of
  // its marker's move.
  task automatic test_split_ppm();
    bit [31:0] data;
    int breaks;
    int violations;
    int group;
    int released;
    int limit;
    longint last;
    string lags;
    realtime start;
    member_ppm = '{100.0, -100.0, 0.0, 50.0};
    loop_delay = '{30, 60, 90, 120};
    window = 2;
    power_up(0);
    program_group(4'hF);
    target_watch = 1;
    fork
      read_release_targets();
    join_none
    wait_stable(4'hF, 30000.0, 1000.0);
    target_watch = 0;
    wait (!target_reading);
    // staggered lock at start may leave events behind
    reg_write(DESKEW_EVENTS, 32'hF_FFFF);
    reg_write(REACQUIRE_COUNT, 0);
    breaks = total_breaks();
    violations = window_violations;
    start = $realtime;
    while (total_breaks() == breaks && $realtime - start < 200000.0)
      @(negedge core_clk);
    note($sformatf("client streams broke %0.0f ns after the group ran with all members", $realtime - start));

    // the group whose sample raised the break
    released = release_group[0];
    group = complete_group(last_break_cycle, last);
    if (group >= 0)
      measure_lags(group, last);
    #(1000.0);
    reg_read(DESKEW_EVENTS, data);
    note($sformatf("DESKEW_EVENTS %h at the first break at split ppm", data));
    if (data[7:4] == 0 && data[11:8] == 0)
      fail($sformatf("DESKEW_EVENTS %h: neither window miss nor overflow at split ppm", data));

    // window miss for exactly the members whose change lies the window and 2 words or more below the highest
    limit = (window + 2) * 128;
    if (data[7:4] != 0 && window_violations == violations) begin
      if (target_group < 0 || target_group != released) begin
        fail($sformatf("no release targets read at the release on marker group %0d", released));
      end else if (group <= released) begin
        fail("window miss flagged, but no marker group after the release had reached every member before the break");
      end else begin
        lags = "";
        for (int n = 0; n < MEMBERS; n++)
          lags = {lags, $sformatf(" %0.2f..%0.2f", real'(lag_low[n]) / 128.0, real'(lag_high[n]) / 128.0)};
        note($sformatf("marker group %0d, words of each change below the highest, members 0 to 3:%s", group, lags));
        for (int n = 0; n < MEMBERS; n++) begin
          if (data[4 + n] && lag_high[n] < limit)
            fail($sformatf("member %0d window miss at marker group %0d, but its change is at most %0.2f words below the highest (window %0d)",
                           n, group, real'(lag_high[n]) / 128.0, window));
          if (!data[4 + n] && lag_low[n] >= limit)
            fail($sformatf("member %0d change at marker group %0d is %0.2f words below the highest, at least the window of %0d and 2 words, but no window miss",
                           n, group, real'(lag_low[n]) / 128.0, window));
        end
      end
    end
    reg_read(REACQUIRE_COUNT, data);
    if (data[15:0] == 0)
      fail("no re-acquire at split ppm");
    wait_stable(4'hF, 30000.0, 1000.0);
    for (int n = 0; n < MEMBERS; n++)
      check_member_events(n, 0, 32'h38);
  endtask

  task automatic test_reset_each();
    bit [31:0] data;
    loop_delay = '{10, 50, 90, 130};
    marker_bit = '{40, 3, 99, 64};
    power_up(0);
    program_group(4'hF);
    wait_stable(4'hF, 30000.0);
    quiet = 1;
    reg_write(SCRATCH, 32'h5A5A_1234);
    // register port alone: traffic must not notice
    reg_reset_alone(8);
    reg_access(0, SCRATCH, 0, data, 1);
    if (data != 32'h5A5A_1234)
      fail($sformatf("SCRATCH %h after a register port reset, expected it kept", data));
    expect_reg(MEMBER_ENABLE, 32'hFFFF_FFFF, 32'hF, "MEMBER_ENABLE after a register port reset");
    trace_fills(3000.0, 4'hF);
    check_running(4'hF);
    // each member alone
    for (int n = 0; n < MEMBERS; n++) begin
      quiet = 0;
      src_quiet[n] = 0;
      check_lenient[n] = 1;
      #(real'(random_range(100, 900)));
      member_reset_alone(n, 16, 0, 1);
      expect_reg(MEMBER_ENABLE, 32'hFFFF_FFFF, 32'hF, $sformatf("MEMBER_ENABLE after member %0d reset", n));
      wait_stable(4'hF, 40000.0);
      src_quiet[n] = 1;
      check_lenient[n] = 0;
      quiet = 1;
      #(2000.0);
      check_member_events(n, 0, 32'h30);
      for (int a = 0; a < MEMBERS; a++)
        if (a != n)
          check_member_events(a, 0, 32'h38);
    end
    // core alone
    quiet = 0;
    core_reset_alone(32);
    fork
      begin
        reg_access(0, SCRATCH, 0, data, 1);
        if (data != 0)
          fail($sformatf("SCRATCH %h in the first access after core reset, expected 0", data));
      end
      begin
        @(negedge core_clk);
        rearm_core();
      end
    join
    expect_reg(MARKER_SPACING, 32'hF_FFFF, SPACING_RESET, "spacing after core reset");
    expect_reg(REACQUIRE_COUNT, 32'hFFFF, 0, "re-acquire count after core reset");
    expect_reg(MEMBER_ENABLE, 32'hFFFF_FFFF, ENABLE_RESET, "MEMBER_ENABLE after core reset");
    program_group(4'hF);
    wait_stable(4'hF, 30000.0);
    quiet = 1;
    check_running(4'hF);
    trace_fills(3000.0, 4'hF);
  endtask

  // From a random start state: all resets together at their minimum lengths, at power-up and twice
  // in traffic.
  task automatic test_reset_all();
    bit [31:0] data;
    loop_delay = '{5, 70, 140, 35};
    byte_offset = '{9, 1, 12, 5};
    marker_bit = '{88, 19, 127, 54};
    set_disabled_checks(1);
    power_up(1);
    expect_reg(ID, 32'hFFFF_FFFF, ID_VALUE, "ID after reset");
    expect_reg(SCRATCH, 32'hFFFF_FFFF, 0, "SCRATCH after reset");
    expect_reg(MEMBER_ENABLE, 32'hFFFF_FFFF, ENABLE_RESET, "MEMBER_ENABLE after reset");
    expect_reg(DESKEW_WINDOW, 32'hFF, 8, "DESKEW_WINDOW after reset");
    expect_reg(MARKER_SPACING, 32'hF_FFFF, SPACING_RESET, "MARKER_SPACING after reset");
    program_settings();
    expect_idle_until_enabled(30000.0);
    set_disabled_checks(0);
    reg_write(MEMBER_ENABLE, 32'hF);
    wait_stable(4'hF, 30000.0);
    for (int k = 0; k < 2; k++) begin
      quiet = 1;
      reg_write(SCRATCH, 32'hFEED_0000 + k);
      #(real'(random_range(500, 4000)) + real'(random_range(0, 999)) * 0.001);
      quiet = 0;
      core_rst_n = 0;
      reg_rst_n = 0;
      for (int n = 0; n < MEMBERS; n++)
        mrx_rst_n[n] = 0;
      core_reset_fall = $realtime;
      reg_reset_fall = $realtime;
      core_armed = 0;
      fork
        begin
          #(32 * core_period);
          core_rst_n = 1;
        end
        begin
          #(8 * 4.0);
          reg_rst_n = 1;
        end
        begin
          #(16 * member_period(0));
          for (int n = 0; n < MEMBERS; n++)
            mrx_rst_n[n] = 1;
        end
      join
      fork
        begin
          reg_access(0, SCRATCH, 0, data, 1);
          if (data != 0)
            fail($sformatf("SCRATCH %h in the first access after all resets, expected 0", data));
        end
        begin
          @(negedge core_clk);
          rearm_core();
          set_disabled_checks(1);
        end
      join
      expect_reg(MEMBER_ENABLE, 32'hFFFF_FFFF, ENABLE_RESET, "MEMBER_ENABLE after all resets in traffic");
      program_settings();
      expect_idle_until_enabled(30000.0);
      set_disabled_checks(0);
      reg_write(MEMBER_ENABLE, 32'hF);
      wait_stable(4'hF, 30000.0);
      quiet = 1;
      check_running(4'hF);
    end
  endtask

  // DR-6: member 0 reset at many write-pointer phases, then with its clock stopped.
  task automatic test_member_reset();
    bit [31:0] data;
    int segments;
    longint valid_start;
    longint cycle_start;
    real ratio;
    loop_delay = '{40, 20, 100, 60};
    marker_bit = '{12, 66, 0, 101};
    power_up(0);
    program_group(4'hF);
    wait_stable(4'hF, 30000.0);
    quiet = 0;
    src_quiet[0] = 0;
    check_lenient[0] = 1;
    for (int k = 0; k < 16; k++) begin
      segments = src_segments[0];
      member_reset_alone(0, 16);
      while (src_segments[0] == segments)
        @(negedge core_clk);
      // the write pointer restarts at 0, so this places the next reset at pointer phase 13k
      repeat ((13 * k) % 64 + 1)
        @(posedge mrx_clk[0]);
    end
    expect_reg(MEMBER_ENABLE, 32'hFFFF_FFFF, 32'hF, "MEMBER_ENABLE after 16 resets of member 0");
    wait_stable(4'hF, 40000.0);
    // clock stopped: the read side must stay flushed and the mapper keep its cadence
    member_clock_on[0] = 0;
    common_start[0] = 0;
    #(50.0);
    mrx_rst_n[0] = 0;
    #(200.0);
    src_replacement_only[0] = 1;
    valid_start = odu_count[0];
    cycle_start = cycle;
    #(2000.0);
    ratio = real'(odu_count[0] - valid_start) / real'(cycle - cycle_start);
    if (ratio < 0.755 || ratio > 0.768)
      fail($sformatf("member 0 container cadence %0.4f with its clock stopped, expected 0.7615", ratio));
    reg_read(member_base(0) + STATUS, data);
    if (data[5:4] != 0)
      fail($sformatf("member 0 STATUS %h with its clock stopped in reset: FIFO must stay in FLUSH", data));
    for (int n = 1; n < MEMBERS; n++)
      if (!src_synced[n] || src_gap[n])
        fail($sformatf("member %0d source disturbed by member 0's reset", n));
    src_replacement_only[0] = 0;
    member_clock_on[0] = 1;
    #(16 * member_period(0));
    mrx_rst_n[0] = 1;
    src_floor[0] = gen_words[0] - 1;
    segments = src_segments[0];
    wait_stable(4'hF, 40000.0);
    if (src_segments[0] == segments)
      fail("member 0 source never restarted after its clock came back");
    src_quiet[0] = 1;
    check_lenient[0] = 0;
    quiet = 1;
    trace_fills(3000.0, 4'hF);
    for (int n = 1; n < MEMBERS; n++)
      check_member_events(n, 0, 32'h38);
    fifo_underrun(0);
    stopped_clock_resets(0);
    fifo_overflow(1);
  endtask

  // Member clock stopped with no reset: the FIFO runs empty, goes to FILL, and resumes at half
  // full with the next member word.
  task automatic fifo_underrun(input int n);
    bit [31:0] data;
    longint last;
    int segments;
    reg_write(member_base(n) + EVENTS, 32'h3F);
    quiet = 0;
    src_quiet[n] = 0;
    check_lenient[n] = 1;
    member_clock_on[n] = 0;
    #(300.0);
    last = src_last[n];
    segments = src_segments[n];
    reg_read(member_base(n) + STATUS, data);
    if (data[5:4] != 1)
      fail($sformatf("member %0d STATUS %h with its clock stopped: FIFO must be in FILL after the underrun", n, data));
    check_member_events(n, 32'h08, 32'h38);
    member_clock_on[n] = 1;
    while (src_segments[n] == segments)
      @(negedge core_clk);
    note($sformatf("member %0d source resumed after %0d with a jump of %0d words, %0d words written behind it",
                   n, last, src_jump[n], src_lag[n]));
    if (src_jump[n] != 0)
      fail($sformatf("member %0d source resumed %0d words after the last one sent before the underrun", n, src_jump[n]));
    if (src_lag[n] < 32 || src_lag[n] > 44)
      fail($sformatf("member %0d source resumed with %0d member words behind its first word, expected half full", n, src_lag[n]));
    wait_stable(4'hF, 40000.0);
    src_quiet[n] = 1;
    check_lenient[n] = 0;
    quiet = 1;
    trace_fills(2000.0, 4'hF);
    check_member_events(n, 32'h08, 32'h38);
    reg_write(member_base(n) + EVENTS, 32'h3F);
  endtask

  // Member clock 2,000 ppm fast with the source gains at 0, so the loop cannot follow: the FIFO
  // must overflow, skip 32 words and re-centre, with no other word lost. The member is out of the
  // group meanwhile.
  task automatic fifo_overflow(input int n);
    bit [31:0] data;
    int peak;
    realtime start;
    quiet = 0;
    check_disabled[n] = 1;
    check_grace[n] = cycle + 200;
    reg_write(MEMBER_ENABLE, 32'hF & ~(32'h1 << n));
    reg_write(member_base(n) + EVENTS, 32'h3F);
    reg_write(member_base(n) + SRC_GAINS, 32'h0);
    src_quiet[n] = 0;
    src_skip_allowed[n] = 1;
    member_ppm[n] = 2000.0;
    member_retime[n] = 1;
    peak = 0;
    start = $realtime;
    while (src_skips[n] < 2 && $realtime - start < 60000.0) begin
      reg_read(member_base(n) + FIFO_FILL, data);
      if (int'(data[6:0]) > peak)
        peak = int'(data[6:0]);
    end
    reg_read(member_base(n) + EVENTS, data);
    note($sformatf("member %0d source skipped 32 words %0d times in %0.0f ns, FIFO_FILL at most %0d, EVENTS %h",
                   n, src_skips[n], $realtime - start, peak, data));
    if (src_skips[n] < 2)
      fail($sformatf("member %0d source FIFO never overflowed twice with its clock 2,000 ppm fast", n));
    if (peak > 56)
      fail($sformatf("member %0d FIFO_FILL read %0d, above the overflow fill of 56", n, peak));
    check_member_events(n, 32'h10, 32'h38);
    for (int m = 0; m < MEMBERS; m++)
      if (m != n)
        check_member_events(m, 0, 32'h38);
    member_ppm[n] = 0.0;
    member_retime[n] = 1;
    reg_write(member_base(n) + SRC_GAINS, GAINS_RESET);
    check_disabled[n] = 0;
    check_state[n] = WAIT;
    reg_write(MEMBER_ENABLE, 32'hF);
    wait_stable(4'hF, 60000.0);
    src_skip_allowed[n] = 0;
    src_quiet[n] = 1;
    quiet = 1;
    trace_fills(2000.0, 4'hF);
  endtask

  // Core and member reset both while the member clock is stopped. The write side still holds
  // its pointer when the clock returns, and the flush handshake must clear it before any word
  // is read, so the container carries the replacement until FILL ends and then no stale word.
  task automatic stopped_clock_resets(input int n);
    bit [31:0] data;
    int segments;
    quiet = 0;
    src_quiet[n] = 0;
    check_lenient[n] = 1;
    member_clock_on[n] = 0;
    #(50.0);
    mrx_rst_n[n] = 0;
    core_reset_alone(32);
    @(negedge core_clk);
    rearm_core();
    src_replacement_only[n] = 1;
    mrx_rst_n[n] = 1;
    program_group(4'hF);
    #(1000.0);
    reg_read(member_base(n) + STATUS, data);
    if (data[5:4] != 0)
      fail($sformatf("member %0d STATUS %h after resets with its clock stopped: FIFO must stay in FLUSH", n, data));
    src_replacement_only[n] = 0;
    src_floor[n] = gen_words[n];
    segments = src_segments[n];
    member_clock_on[n] = 1;
    while (src_segments[n] == segments)
      @(negedge core_clk);
    note($sformatf("member %0d source restarted at word %0d after the resets, first new word %0d, %0d words behind it",
                   n, src_last[n], src_floor[n], src_lag[n]));
    if (src_lag[n] < 32)
      fail($sformatf("member %0d source restarted with %0d member words behind its first word, before half full", n, src_lag[n]));
    wait_stable(4'hF, 40000.0);
    src_quiet[n] = 1;
    check_lenient[n] = 0;
    quiet = 1;
    trace_fills(3000.0, 4'hF);
    for (int m = 0; m < MEMBERS; m++)
      check_member_events(m, 0, 32'h38);
  endtask

  // Every member clock is stopped through the power-up resets, from a random start state, and
  // each starts on its own 3,000 to 8,000 core cycles after them. Until then the member's FIFO
  // must stay in FLUSH and its container carry the replacement alone. Once the clock runs, the
  // flush handshake must complete and the FIFO fill and run with the member words in order.
  task automatic test_late_member_clock();
    bit [31:0] data;
    bit [31:0] fill;
    longint start [MEMBERS];
    longint started [MEMBERS];
    longint ran [MEMBERS];
    int slot [MEMBERS];
    int pick;
    int n;
    longint last_start;
    bit all;
    loop_delay = '{30, 90, 15, 60};
    marker_bit = '{5, 77, 40, 121};

    // start order and cycles
    slot = '{0, 1, 2, 3};
    for (int k = MEMBERS - 1; k > 0; k--) begin
      pick = random_range(0, k);
      {slot[k], slot[pick]} = {slot[pick], slot[k]};
    end
    for (int m = 0; m < MEMBERS; m++) begin
      member_clock_on[m] = 0;
      src_replacement_only[m] = 1;
      started[m] = -1;
      ran[m] = -1;
    end
    power_up(0);
    last_start = 0;
    for (int m = 0; m < MEMBERS; m++) begin
      start[m] = cycle + 3000 + 1600 * slot[m] + random_range(0, 200);
      if (start[m] > last_start)
        last_start = start[m];
    end

    // clocks start between reads, so each read sees one clock state throughout
    n = 0;
    do begin
      for (int m = 0; m < MEMBERS; m++)
        if (started[m] < 0 && cycle >= start[m]) begin
          src_replacement_only[m] = 0;
          src_floor[m] = gen_words[m];
          started[m] = cycle;
          member_clock_on[m] = 1;
          note($sformatf("member %0d clock started", m));
        end
      reg_read(member_base(n) + STATUS, data);
      if (started[n] < 0 && data[5:4] != 0)
        fail($sformatf("member %0d STATUS %h with its clock not yet started: FIFO must stay in FLUSH", n, data));
      if (started[n] >= 0 && ran[n] < 0 && data[5:4] == 2) begin
        ran[n] = cycle;
        note($sformatf("member %0d FIFO in RUN %0d core cycles after its clock started", n, cycle - started[n]));
      end
      n = (n + 1) % MEMBERS;
      all = 1;
      for (int m = 0; m < MEMBERS; m++)
        if (ran[m] < 0)
          all = 0;
    end while (!all && cycle < last_start + 3000);

    for (int m = 0; m < MEMBERS; m++)
      if (ran[m] < 0) begin
        reg_read(member_base(m) + STATUS, data);
        reg_read(member_base(m) + FIFO_FILL, fill);
        fail($sformatf("member %0d FIFO not in RUN %0d core cycles after its clock started (STATUS %h, FIFO_FILL %0d)",
                       m, cycle - started[m], data, fill));
      end

    // member words in order on every container, with no FIFO event
    #(1000.0);
    for (int m = 0; m < MEMBERS; m++) begin
      if (src_segments[m] != 1)
        fail($sformatf("member %0d container carried %0d runs of member words after its clock started, expected 1",
                       m, src_segments[m]));
      check_member_events(m, 0, 32'h38);
    end
  endtask

  // DR-2: frame, block lock and markers lost and recovered on member 2 only; BIP-8 counting.
  task automatic test_line_faults();
    bit [31:0] data;
    realtime start;
    real marker_period;
    real frame_period;
    loop_delay = '{10, 60, 110, 160};
    marker_period = real'(spacing) * member_period(2);
    frame_period = real'(FRAME_WORDS) / 0.7615 * core_period;
    byte_offset = '{2, 4, 8, 15};
    marker_bit = '{20, 40, 60, 80};
    power_up(0);
    program_group(4'hF);
    wait_stable(4'hF, 30000.0);
    quiet = 1;
    // BIP-8: three bits in each of two frames
    corrupt_bip_mask[2] = 8'h07;
    corrupt_bip[2] = 2;
    #(6000.0);
    expect_reg(member_base(2) + BIP_ERRORS, 32'hFFFF_FFFF, 6, "BIP-8 errors after two frames with 3 bits");
    for (int n = 0; n < MEMBERS; n++)
      if (n != 2)
        expect_reg(member_base(n) + BIP_ERRORS, 32'hFFFF_FFFF, 0, "BIP-8 errors on an undisturbed member");
    reg_write(member_base(2) + BIP_ERRORS, 0);
    expect_reg(member_base(2) + BIP_ERRORS, 32'hFFFF_FFFF, 0, "BIP-8 errors after clear");
    check_member_events(2, 0, 32'h7);
    // four errored frames in a row: still in frame, nothing disturbed
    corrupt_fas[2] = 4;
    #(6500.0);
    check_member_events(2, 0, 32'h7);
    // frame: FAS errored in six frames
    quiet = 0;
    check_lenient[2] = 1;
    corrupt_fas[2] = 6;
    #(7000.0);
    start = $realtime;
    wait_stable(4'hF, 60000.0, 2000.0);
    note($sformatf("member 2 back in the group %0.0f ns after its FAS returned", $realtime - start - 2000.0));
    check_member_events(2, 1, 32'h1);
    reg_write(member_base(2) + EVENTS, 32'h3F);
    // cut: three and a half frames of words never arrive. The loss of signal takes member 2 out of
    // the group, so the others re-acquire without it and never overflow.
    reg_write(DESKEW_EVENTS, 32'hF_FFFF);
    check_suspend[2] = 1;
    loop_cut[2] = 3 * FRAME_WORDS + FRAME_WORDS / 2;
    while (loop_cut[2] > 0)
      @(negedge core_clk);
    start = $realtime;
    check_suspend[2] = 0;
    check_state[2] = WAIT;
    while (check_state[2] != ALIGNED && $realtime - start < 6.0 * marker_period)
      @(negedge core_clk);
    note($sformatf("member 2 back in the group %0.0f ns after its input returned (marker period %0.0f ns)",
                   $realtime - start, marker_period));
    // two frames to find and verify the FAS, then two marker periods to marker lock and release
    if (check_state[2] != ALIGNED || $realtime - start > 2.0 * frame_period + 2.0 * marker_period + 300.0)
      fail("member 2 not realigned within two frames and two marker periods of the end of the cut");
    wait_stable(4'hF, 60000.0, 2000.0);
    reg_read(DESKEW_EVENTS, data);
    note($sformatf("after the cut DESKEW_EVENTS %h", data));
    if ((data[11:8] & 4'b1011) != 0)
      fail($sformatf("DESKEW_EVENTS %h: a member overflowed while member 2's input was cut", data));
    for (int n = 0; n < MEMBERS; n++)
      if (n != 2)
        check_member_events(n, 0, 32'h3F);
    check_member_events(2, 1, 32'h1);
    reg_write(member_base(2) + EVENTS, 32'h3F);
    // block lock: 140 invalid sync headers, so that 65 fall in one window of 1024 wherever it starts
    gen_bad_headers[2] = 140;
    #(4000.0);
    wait_stable(4'hF, 60000.0, 2000.0);
    check_member_events(2, 2, 32'h3);
    reg_write(member_base(2) + EVENTS, 32'h3F);
    // markers: five groups without the lane-0 marker
    gen_drop_markers[2] = 5;
    wait_status(2, 32'h4, 0, 20000.0);
    wait_status(2, 32'h4, 32'h4, 20000.0);
    start = $realtime;
    while (check_state[2] != ALIGNED && $realtime - start < 3.0 * marker_period)
      @(negedge core_clk);
    note($sformatf("member 2 back in the group %0.0f ns after its marker lock returned", $realtime - start));
    if (check_state[2] != ALIGNED || $realtime - start > 2.0 * marker_period + 300.0)
      fail("member 2 not realigned within two marker periods of its marker lock");
    wait_stable(4'hF, 60000.0, 2000.0);
    check_member_events(2, 4, 32'h5);
    reg_write(member_base(2) + EVENTS, 32'h3F);
    // move member 2's markers to word bit 127 (row bits 127 and 255)
    gen_insert_bits[2] = (127 - marker_bit[2] + 128) % 128;
    #(4000.0);
    wait_stable(4'hF, 60000.0, 2000.0);
    check_member_events(2, 6, 32'h6);
    check_lenient[2] = 0;
    quiet = 1;
    trace_fills(3000.0, 4'hF);
    for (int n = 0; n < MEMBERS; n++)
      if (n != 2)
        check_member_events(n, 0, 32'h3F);
    check_running(4'hF);
  endtask

  // Member 2's container input cut for three and a half frames. Its marker is 50 cycles ahead of
  // member 3's, so once it is back in marker lock it must join the running group at the next
  // marker group, with no late joiner and no re-acquire, and the others must never overflow.
  task automatic test_line_cut();
    bit [31:0] data;
    bit [31:0] count;
    real marker_period;
    realtime start;
    loop_delay = '{10, 60, 110, 160};
    byte_offset = '{2, 4, 8, 15};
    marker_bit = '{20, 40, 60, 80};
    marker_period = real'(spacing) * member_period(2);
    power_up(0);
    program_group(4'hF);
    wait_stable(4'hF, 30000.0);
    quiet = 0;
    check_suspend[2] = 1;
    loop_cut[2] = 3 * FRAME_WORDS + FRAME_WORDS / 2;
    while (loop_cut[2] > 0)
      @(negedge core_clk);
    reg_write(DESKEW_EVENTS, 32'hF_FFFF);
    reg_write(REACQUIRE_COUNT, 0);
    check_suspend[2] = 0;
    check_state[2] = WAIT;
    wait_status(2, 32'h4, 32'h4, 6.0 * marker_period);
    start = $realtime;
    while (check_state[2] != ALIGNED && $realtime - start < 4.0 * marker_period)
      @(negedge core_clk);
    note($sformatf("member 2 back in the group %0.0f ns after its marker lock (marker period %0.0f ns)",
                   $realtime - start, marker_period));
    wait_stable(4'hF, 60000.0, 2000.0);
    reg_read(DESKEW_EVENTS, data);
    reg_read(REACQUIRE_COUNT, count);
    note($sformatf("after the cut DESKEW_EVENTS %h, %0d re-acquires", data, count[15:0]));
    if (data[19:0] != 0 || count[15:0] != 0)
      fail($sformatf("DESKEW_EVENTS %h, %0d re-acquires: member 2 must join the running group", data, count[15:0]));
  endtask

  task automatic test_join();
    bit [31:0] data;
    bit [31:0] count;
    int exits;
    int group;
    longint earliest;
    longint latest;
    realtime start;
    loop_delay = '{20, 120, 220, 60};
    marker_bit = '{33, 66, 99, 1};
    check_disabled[2] = 1;
    power_up(0);
    program_group(4'hB);
    wait_stable(4'hB, 30000.0);
    quiet = 1;
    check_running(4'hB);
    // members that lock after the first one is released join late at start-up, which is allowed
    reg_write(DESKEW_EVENTS, 32'hF_FFFF);
    // member 2 is later than the group: it must start a re-acquire
    reg_read(REACQUIRE_COUNT, count);
    quiet = 0;
    check_disabled[2] = 0;
    reg_write(MEMBER_ENABLE, 32'hF);
    wait_stable(4'hF, 30000.0);
    reg_read(DESKEW_EVENTS, data);
    if (data[19:16] != 4'b0100)
      fail($sformatf("DESKEW_EVENTS %h: member 2 joined late, expected its late-joiner flag alone", data));
    reg_read(REACQUIRE_COUNT, data);
    if (data[15:0] - count[15:0] < 1 || data[15:0] - count[15:0] > 3)
      fail($sformatf("REACQUIRE_COUNT %0d -> %0d for one late joiner", count[15:0], data[15:0]));
    reg_write(DESKEW_EVENTS, 32'hF_FFFF);
    quiet = 1;
    // member 3 leaves: the others carry on
    check_disabled[3] = 1;
    check_grace[3] = cycle + 200;
    reg_write(MEMBER_ENABLE, 32'h7);
    trace_fills(5000.0, 4'h7);
    check_running(4'h7);
    // member 3 comes back just after a marker exit, ahead of the group: it joins without a re-acquire
    reg_read(REACQUIRE_COUNT, count);
    exits = last_exit_group[0];
    while (last_exit_group[0] == exits)
      @(negedge core_clk);
    start = $realtime;
    check_disabled[3] = 0;
    check_state[3] = WAIT;
    reg_write(MEMBER_ENABLE, 32'hF);
    while (check_state[3] != ALIGNED && $realtime - start < 10000.0)
      @(negedge core_clk);
    group = last_exit_group[3];
    while ((exit_tag[0][group % MARKER_RING] != group || exit_tag[1][group % MARKER_RING] != group ||
            exit_tag[2][group % MARKER_RING] != group) && $realtime - start < 10000.0)
      @(negedge core_clk);
    earliest = exit_at[3][group % MARKER_RING];
    latest = earliest;
    for (int n = 0; n < 3; n++) begin
      if (exit_tag[n][group % MARKER_RING] != group)
        fail($sformatf("member %0d did not send marker group %0d, which member 3 joined on", n, group));
      if (exit_at[n][group % MARKER_RING] < earliest)
        earliest = exit_at[n][group % MARKER_RING];
      if (exit_at[n][group % MARKER_RING] > latest)
        latest = exit_at[n][group % MARKER_RING];
    end
    note($sformatf("member 3 joined on marker group %0d, %0d cycles after the group's first marker, which spread over %0d cycles",
                   group, exit_at[3][group % MARKER_RING] - earliest, latest - earliest));
    if (group < 0 || latest - earliest > window)
      fail($sformatf("member 3 joined on marker group %0d with the markers spread over %0d cycles, window %0d",
                     group, latest - earliest, window));
    wait_stable(4'hF, 10000.0);
    expect_reg(REACQUIRE_COUNT, 32'hFFFF, count, "re-acquire for an early joiner");
    expect_reg(DESKEW_EVENTS, 32'hF_FFFF, 0, "deskew events for an early joiner");
    check_running(4'hF);
  endtask

  // JOIN WITHIN THE WINDOW
  // Waits until every member of mask has sent the marker word of group
  task automatic wait_group_exit(input int group, input bit [3:0] mask, output bit all);
    realtime start;
    start = $realtime;
    do begin
      @(negedge core_clk);
      all = 1;
      for (int n = 0; n < MEMBERS; n++)
        if (mask[n] && exit_tag[n][group % MARKER_RING] != group)
          all = 0;
    end while (!all && $realtime - start < 5000.0);
    if (!all)
      fail($sformatf("marker group %0d did not leave the client ports of members %b", group, mask));
  endtask

  // Joiner's marker exit less the first exit of the others, and the spread of all four
  task automatic exit_offset(input int joiner, input int group, output int offset, output int spread);
    longint first;
    longint last;
    longint joined;
    first = -1;
    last = -1;
    for (int n = 0; n < MEMBERS; n++) begin
      if (n == joiner)
        continue;
      if (first < 0 || exit_at[n][group % MARKER_RING] < first)
        first = exit_at[n][group % MARKER_RING];
      if (exit_at[n][group % MARKER_RING] > last)
        last = exit_at[n][group % MARKER_RING];
    end
    joined = exit_at[joiner][group % MARKER_RING];
    offset = int'(joined - first);
    spread = int'(((joined > last) ? joined : last) - ((joined < first) ? joined : first));
  endtask

  // The three running members get the same stimulus, so that their word counts agree at every
  // marker group. The joiner's markers arrive 90 cycles (about 68 words) before theirs. It is
  // enabled about 50 cycles after a window opening, so it is held with far more than enough words
  // behind its marker long before the next opening, where it must join with its marker word inside
  // the window. Its later markers must leave together with the group's, as after a release, at the
  // window that it joined at.
  task automatic join_in_window(input int joiner, input int setting, input bit first);
    bit [31:0] data;
    bit [3:0] others;
    bit left;
    int leader;
    int opened;
    int group;
    int offset;
    int spread;
    int worst;
    string offsets;
    realtime start;
    others = 4'hF & ~(4'h1 << joiner);
    leader = (joiner == 0) ? 1 : 0;
    quiet = 0;
    window = setting;
    for (int n = 0; n < MEMBERS; n++)
      loop_delay[n] = (n == joiner) ? 60 : 150;
    if (first)
      power_up(0);
    else begin
      core_reset_alone(32);
      @(negedge core_clk);
      rearm_core();
    end
    for (int n = 0; n < MEMBERS; n++) begin
      check_disabled[n] = (n == joiner);
      check_grace[n] = cycle;
    end
    program_group(others);
    wait_stable(others, 30000.0);
    quiet = 1;
    check_running(others);
    // members that lock after the first one is released join late at start-up, which is allowed
    reg_write(DESKEW_EVENTS, 32'hF_FFFF);
    reg_write(REACQUIRE_COUNT, 0);
    #(real'(spacing) * member_period(0));

    // enable about 50 cycles after an opening
    opened = last_exit_group[leader];
    while (last_exit_group[leader] == opened)
      @(negedge core_clk);
    opened = last_exit_group[leader];
    start = $realtime;
    repeat (20)
      @(negedge core_clk);
    check_disabled[joiner] = 0;
    check_state[joiner] = WAIT;
    reg_write(MEMBER_ENABLE, 32'hF);
    note($sformatf("member %0d enabled %0d cycles after the opening of marker group %0d, window %0d",
                   joiner, int'(($realtime - start) / core_period), opened, setting));
    while (check_state[joiner] != ALIGNED && $realtime - start < 4.0 * real'(spacing) * member_period(0))
      @(negedge core_clk);
    if (check_state[joiner] != ALIGNED) begin
      fail($sformatf("member %0d did not join within four marker groups of its enable", joiner));
      return;
    end

    // the join
    group = last_exit_group[joiner];
    if (group != opened + 1)
      fail($sformatf("member %0d joined on marker group %0d, expected the next opening (group %0d)",
                     joiner, group, opened + 1));
    wait_group_exit(group, 4'hF, left);
    exit_offset(joiner, group, offset, spread);
    note($sformatf("member %0d joined on marker group %0d, its marker word %0d cycles after the window opened, window %0d",
                   joiner, group, offset, setting));
    if (offset < 0 || offset > setting)
      fail($sformatf("member %0d joined with its marker word %0d cycles after the window opened, window %0d",
                     joiner, offset, setting));

    // later marker groups
    worst = 0;
    offsets = "";
    for (int k = 1; k <= 5; k++) begin
      wait_group_exit(group + k, 4'hF, left);
      exit_offset(joiner, group + k, offset, spread);
      offsets = {offsets, $sformatf(" %0d", offset)};
      if (spread > worst)
        worst = spread;
    end
    note($sformatf("member %0d marker words in the 5 marker groups after its join, against the group's first:%s cycles",
                   joiner, offsets));
    if (worst > JOIN_SPREAD)
      fail($sformatf("member %0d markers left up to %0d cycles apart from the group's after its join (offsets%s)",
                     joiner, worst, offsets));

    reg_read(REACQUIRE_COUNT, data);
    if (data[15:0] != 0)
      fail($sformatf("%0d re-acquires for member %0d joining at window %0d", data[15:0], joiner, setting));
    reg_read(DESKEW_EVENTS, data);
    if (data[19:0] != 0)
      fail($sformatf("DESKEW_EVENTS %h for member %0d joining at window %0d", data, joiner, setting));
    for (int n = 0; n < MEMBERS; n++)
      check_member_events(n, 0, 32'h3F);
    check_running(4'hF);
  endtask

  task automatic test_join_window();
    lockstep_run = 1;
    byte_offset = '{5, 5, 5, 5};
    marker_bit = '{40, 40, 40, 40};
    join_in_window(3, 0, 1);
    join_in_window(1, 2, 0);
    join_in_window(0, 8, 0);
  endtask

  task automatic reset_during_transfer(input int phase);
    bit [31:0] data;
    int waited;
    @(negedge reg_clk);
    reg_req = 1;
    reg_we = 0;
    reg_addr = ID;
    waited = 0;
    if (phase >= 1)
      while (!reg_ack && waited < 200) begin
        @(negedge reg_clk);
        waited++;
      end
    if (phase == 2) begin
      reg_req = 0;
      @(negedge reg_clk);
    end
    reg_reset_alone(8);
    reg_access(0, SCRATCH, 0, data, 1);
    if (data != 32'h0BAD_CAFE)
      fail($sformatf("first read after a register reset in transfer phase %0d returned %h, expected SCRATCH", phase, data));
  endtask

  // FIFO_WATERMARK where its value is exact: member 2 is held in reset from power-up, and members 0
  // and 1 are held once their FIFOs have run, so every watermark holds while it is read.
  task automatic registers_watermark();
    bit [31:0] data;
    bit [31:0] marks [2];
    for (int n = 0; n < 3; n++)
      src_quiet[n] = 0;
    mrx_rst_n[2] = 0;
    expect_reg(member_base(2) + FIFO_WATERMARK, 32'hFFFF_FFFF, WATERMARK_RESET, "FIFO_WATERMARK reset");
    reg_write(member_base(2) + FIFO_WATERMARK, 32'hFFFF_FFFF);
    expect_reg(member_base(2) + FIFO_WATERMARK, 32'hFFFF_FFFF, WATERMARK_RESET, "FIFO_WATERMARK after a write outside RUN");
    for (int n = 0; n < 2; n++) begin
      wait_status(n, 32'h30, 32'h20, 5000.0);
      mrx_rst_n[n] = 0;
      wait_status(n, 32'h30, 32'h00, 2000.0);
      reg_read(member_base(n) + FIFO_WATERMARK, marks[n]);
      if ((marks[n] & ~32'h007F_007F) != 0 || marks[n][6:0] > marks[n][22:16] ||
          marks[n][22:16] < RUN_FILL || marks[n][6:0] > RUN_FILL + 1)
        fail($sformatf("member %0d FIFO_WATERMARK %h after its FIFO ran from FILL, expected fields that include a fill of %0d or %0d",
                       n, marks[n], RUN_FILL, RUN_FILL + 1));
    end
    reg_write(member_base(1) + FIFO_WATERMARK, 0);
    expect_reg(member_base(1) + FIFO_WATERMARK, 32'hFFFF_FFFF, WATERMARK_RESET, "FIFO_WATERMARK cleared outside RUN");
    expect_reg(member_base(0) + FIFO_WATERMARK, 32'hFFFF_FFFF, marks[0], "FIFO_WATERMARK after another member's clear");

    // core reset with the members still held
    core_reset_alone(32);
    fork
      begin
        reg_access(0, member_base(0) + FIFO_WATERMARK, 0, data, 1);
        if (data != WATERMARK_RESET)
          fail($sformatf("member 0 FIFO_WATERMARK %h in the first access after a core reset, expected %h", data, WATERMARK_RESET));
      end
      begin
        @(negedge core_clk);
        rearm_core();
      end
    join
    @(negedge reg_clk);
    for (int n = 0; n < 3; n++) begin
      mrx_rst_n[n] = 1;
      src_floor[n] = gen_words[n] - 1;
      src_gap[n] = 1;
      src_quiet[n] = 1;
    end
  endtask

  task automatic test_registers();
    bit [31:0] data;
    bit [31:0] read_back;
    bit [31:0] count;
    bit [15:0] unmapped [6];
    realtime cleared;
    realtime read_at;
    int low;
    int high;
    loop_delay = '{25, 75, 125, 175};
    marker_bit = '{7, 70, 126, 33};
    power_up(0);
    registers_watermark();
    // reset values
    expect_reg(ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_reg(SCRATCH, 32'hFFFF_FFFF, 0, "SCRATCH reset");
    expect_reg(MARKER_SPACING, 32'hFFFF_FFFF, SPACING_RESET, "MARKER_SPACING reset");
    expect_reg(DESKEW_WINDOW, 32'hFFFF_FFFF, 8, "DESKEW_WINDOW reset");
    expect_reg(MEMBER_ENABLE, 32'hFFFF_FFFF, ENABLE_RESET, "MEMBER_ENABLE reset");
    expect_reg(REACQUIRE_COUNT, 32'hFFFF_FFFF, 0, "REACQUIRE_COUNT reset");
    for (int n = 0; n < MEMBERS; n++) begin
      expect_reg(member_base(n) + SRC_GAINS, 32'hFFFF_FFFF, GAINS_RESET, "SRC_GAINS reset");
      expect_reg(member_base(n) + SINK_GAINS, 32'hFFFF_FFFF, GAINS_RESET, "SINK_GAINS reset");
      for (int row = 0; row < 4; row++)
        expect_reg(member_base(n) + TX_OH0 + 16'(row), 32'hFFFF_FFFF, 0, "TX_OH reset");
      expect_reg(member_base(n) + BIP_ERRORS, 32'hFFFF_FFFF, 0, "BIP_ERRORS reset");
      check_member_events(n, 0, 32'h3F);
    end
    // widths
    reg_write(SCRATCH, 32'hFFFF_FFFF);
    expect_reg(SCRATCH, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "SCRATCH all ones");
    reg_write(MARKER_SPACING, 32'hFFFF_FFFF);
    expect_reg(MARKER_SPACING, 32'hFFFF_FFFF, 32'h000F_FFFF, "MARKER_SPACING width");
    reg_write(DESKEW_WINDOW, 32'hFFFF_FFFF);
    expect_reg(DESKEW_WINDOW, 32'hFFFF_FFFF, 32'hFF, "DESKEW_WINDOW width");
    reg_write(member_base(1) + SINK_GAINS, 32'hFFFF_FFFF);
    expect_reg(member_base(1) + SINK_GAINS, 32'hFFFF_FFFF, 32'h3F3F, "SINK_GAINS width");
    reg_write(member_base(1) + SINK_GAINS, GAINS_RESET);
    reg_write(member_base(3) + SRC_GAINS, 32'hFFFF_C0C0);
    expect_reg(member_base(3) + SRC_GAINS, 32'hFFFF_FFFF, 32'h0000_0000, "SRC_GAINS unused bits");
    reg_write(member_base(3) + SRC_GAINS, GAINS_RESET);
    // read-only and unmapped
    reg_write(ID, 0);
    expect_reg(ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_write(SCRATCH, 32'h0BAD_CAFE);
    unmapped = '{16'h008, 16'h0FF, 16'h112, 16'h17F, 16'h180, 16'hFFFF};
    foreach (unmapped[k]) begin
      reg_write(unmapped[k], 32'h1234_5678);
      expect_reg(unmapped[k], 32'hFFFF_FFFF, 0, $sformatf("unmapped %h", unmapped[k]));
    end
    expect_reg(SCRATCH, 32'hFFFF_FFFF, 32'h0BAD_CAFE, "SCRATCH after unmapped writes");
    // back-to-back transfers
    for (int k = 0; k < 24; k++) begin
      data = 32'(random64());
      reg_write(SCRATCH, data);
      expect_reg(SCRATCH, 32'hFFFF_FFFF, data, "SCRATCH back to back");
    end
    // slow requester: reg_ack must stay up while the request does
    for (int k = 0; k < 8; k++) begin
      data = 32'(random64());
      reg_access(1, SCRATCH, data, read_back, 0, random_range(1, 12));
      reg_access(0, k[0] ? ID : SCRATCH, 0, read_back, 0, random_range(1, 12));
      if (read_back != (k[0] ? ID_VALUE : data))
        fail($sformatf("slow requester read %h from %h", read_back, k[0] ? ID : SCRATCH));
    end
    reg_write(SCRATCH, 32'h0BAD_CAFE);
    // register port reset at each phase of a transfer
    for (int phase = 0; phase < 3; phase++)
      reset_during_transfer(phase);
    // a request raised during a core reset is served after it
    core_rst_n = 0;
    core_reset_fall = $realtime;
    core_armed = 0;
    fork
      begin
        #(32 * core_period);
        core_rst_n = 1;
        @(negedge core_clk);
        rearm_core();
      end
      begin
        #(2.0);
        reg_access(1, SCRATCH, 32'h600D_0001, data, 1);
      end
    join
    expect_reg(SCRATCH, 32'hFFFF_FFFF, 32'h600D_0001, "write pending across a core reset");
    // a read pending when the core reset starts
    fork
      reg_access(0, ID, 0, data);
      begin
        @(posedge reg_req);
        #(1.0);
        core_reset_alone(32);
        @(negedge core_clk);
        rearm_core();
      end
    join
    if (data != ID_VALUE)
      fail($sformatf("read pending across a core reset returned %h", data));
    // MEMBER_ENABLE in the first access after a core reset, read and then written. No member has
    // AM lock at the reset spacing, so the values start nothing.
    reg_write(MEMBER_ENABLE, 32'h6);
    core_reset_alone(32);
    fork
      begin
        reg_access(0, MEMBER_ENABLE, 0, data, 1);
        if (data != ENABLE_RESET)
          fail($sformatf("MEMBER_ENABLE %h in the first access after a core reset, expected %h", data, ENABLE_RESET));
      end
      begin
        @(negedge core_clk);
        rearm_core();
      end
    join
    core_reset_alone(32);
    fork
      reg_access(1, MEMBER_ENABLE, 32'h9, data, 1);
      begin
        @(negedge core_clk);
        rearm_core();
      end
    join
    expect_reg(MEMBER_ENABLE, 32'hFFFF_FFFF, 32'h9, "MEMBER_ENABLE written in the first access after a core reset");
    reg_write(MEMBER_ENABLE, ENABLE_RESET);
    // traffic, then the event and counter clears
    program_group(4'hF);
    wait_stable(4'hF, 30000.0);
    quiet = 1;
    corrupt_bip_mask[1] = 8'h01;
    corrupt_bip[1] = 10;
    for (int k = 0; k < 5; k++) begin
      #(real'(random_range(900, 2300)));
      reg_write(member_base(1) + BIP_ERRORS, 0);
      cleared = $realtime;
      #(real'(random_range(1000, 3000)));
      read_at = $realtime;
      reg_read(member_base(1) + BIP_ERRORS, data);
      low = 0;
      high = 0;
      for (int b = 0; b < bip_injected[1] && b < 64; b++) begin
        if (bip_injected_at[1][b] > cleared + 100.0 && bip_injected_at[1][b] < read_at - 200.0)
          low++;
        if (bip_injected_at[1][b] > cleared - 300.0 && bip_injected_at[1][b] < read_at + 100.0)
          high++;
      end
      if (data < low || data > high)
        fail($sformatf("BIP_ERRORS %0d after a clear, expected %0d to %0d", data, low, high));
    end
    quiet = 0;
    corrupt_fas[3] = 6;
    #(9000.0);
    check_member_events(3, 1, 32'h1);
    reg_write(member_base(3) + EVENTS, 0);
    check_member_events(3, 1, 32'h1);
    reg_write(member_base(3) + EVENTS, 32'h3F);
    check_member_events(3, 0, 32'h1);
    wait_stable(4'hF, 60000.0);
    reg_read(REACQUIRE_COUNT, count);
    if (count[15:0] == 0)
      fail("no re-acquire counted after member 3 lost frame");
    reg_write(REACQUIRE_COUNT, 0);
    expect_reg(REACQUIRE_COUNT, 32'hFFFF, 0, "REACQUIRE_COUNT after clear");
    reg_write(DESKEW_EVENTS, 32'hF_FFFF);
    expect_reg(DESKEW_EVENTS, 32'hF_FFFF, 0, "DESKEW_EVENTS after clear");
  endtask

  // READ ACROSS A CORE RESET
  // A read is issued and a core reset starts at swept times around the crossing of its acknowledge
  // into reg_clk. Every read must be acknowledged once, with the value written before the reset or
  // the reset value. A reset that starts after reg_ack has risen must leave the value before it,
  // and one that starts well before the acknowledge can have risen must give the reset value.
  task automatic read_across_core_reset(input bit [15:0] address, input bit [31:0] written,
                                        input bit [31:0] reset_value, input real offset,
                                        output bit [31:0] data);
    int rises;
    bit acknowledged;
    if (address != ID)
      reg_write(address, written);
    rises = ack_rises;
    @(negedge reg_clk);
    fork
      reg_access(0, address, 0, data, 1);
      begin
        #(offset);
        acknowledged = reg_ack;
        core_rst_n = 0;
        core_reset_fall = $realtime;
        core_armed = 0;
        #(40 * core_period);
        core_rst_n = 1;
        @(negedge core_clk);
        rearm_core();
      end
    join
    repeat (4)
      @(negedge reg_clk);
    if (ack_rises - rises != 1)
      fail($sformatf("read of %h with a core reset %0.2f ns after the request: %0d acknowledges, expected 1",
                     address, offset, ack_rises - rises));
    if (data != written && data != reset_value)
      fail($sformatf("read of %h with a core reset %0.2f ns after the request returned %h, expected %h before the reset or %h after it",
                     address, offset, data, written, reset_value));
    else if (acknowledged && data != written)
      fail($sformatf("read of %h acknowledged before a core reset %0.2f ns after the request returned %h, expected %h",
                     address, offset, data, written));
  endtask

  task automatic test_read_at_core_reset();
    bit [15:0] address [5];
    bit [31:0] written [5];
    bit [31:0] reset_value [5];
    bit [31:0] data;
    realtime issued;
    real latency;
    real latency_low;
    real latency_high;
    real offset;
    real start;
    int completed;
    int served_again;
    power_up(0);
    address[0] = member_base(1) + SRC_GAINS;
    address[1] = member_base(2) + SINK_GAINS;
    address[2] = DESKEW_WINDOW;
    address[3] = MARKER_SPACING;
    address[4] = ID;
    written = '{32'h0000_0E07, 32'h0000_0E07, 32'h0000_0017, 32'h0000_0441, ID_VALUE};
    reset_value = '{GAINS_RESET, GAINS_RESET, 32'h0000_0008, SPACING_RESET, ID_VALUE};

    // read latency, reg_req to reg_ack, once both resets have ended
    repeat (16)
      @(negedge reg_clk);
    latency_low = 1.0e6;
    latency_high = 0.0;
    for (int k = 0; k < 16; k++) begin
      @(negedge reg_clk);
      issued = $realtime;
      fork
        reg_access(0, SCRATCH, 0, data, 1);
        begin
          @(posedge reg_ack);
          latency = $realtime - issued;
        end
      join
      if (latency < latency_low)
        latency_low = latency;
      if (latency > latency_high)
        latency_high = latency;
    end
    note($sformatf("read latency %0.2f to %0.2f ns", latency_low, latency_high));

    // reset start swept in quarter reg_clk cycles
    completed = 0;
    served_again = 0;
    for (int r = 0; r < 5; r++) begin
      offset = (latency_low > 24.5) ? latency_low - 24.0 : 0.5;
      while (offset <= latency_high + 2.0) begin
        start = offset + real'(random_range(0, 999)) * 0.001;
        read_across_core_reset(address[r], written[r], reset_value[r], start, data);
        if (offset < latency_low - 20.0 && data != reset_value[r])
          fail($sformatf("read of %h with a core reset %0.2f ns after the request, long before its acknowledge, returned %h, expected the reset value %h",
                         address[r], start, data, reset_value[r]));
        if (written[r] != reset_value[r]) begin
          if (data == written[r])
            completed++;
          else if (data == reset_value[r])
            served_again++;
        end
        offset += 1.0;
      end
    end
    note($sformatf("%0d reads gave the value before the core reset and %0d the reset value", completed, served_again));
  endtask

  // LOCKSTEP
  task automatic release_member_resets();
    for (int n = 0; n < MEMBERS; n++) begin
      mrx_rst_n[n] = 1;
      src_floor[n] = gen_words[n] - 1;
      src_gap[n] = 1;
    end
  endtask

  task automatic reset_members_together(input int cycles);
    #(real'(random_range(0, 999)) * 0.001);
    for (int n = 0; n < MEMBERS; n++)
      mrx_rst_n[n] = 0;
    #(cycles * member_period(0));
    release_member_resets();
  endtask

  task automatic set_traffic_checks(input bit strict);
    quiet = strict;
    for (int n = 0; n < MEMBERS; n++) begin
      src_quiet[n] = strict;
      check_lenient[n] = !strict;
    end
  endtask

  // Group registers hold one bit per member in each field, read in one core cycle, so each field
  // must be all ones or all zeros.
  task automatic check_uniform_group();
    bit [31:0] data;
    reg_read(DESKEW_STATUS, data);
    for (int field = 1; field < 4; field++)
      if (data[4 * field +: 4] != 4'h0 && data[4 * field +: 4] != 4'hF)
        fail($sformatf("DESKEW_STATUS %h: members under the same stimulus differ", data));
    reg_read(DESKEW_EVENTS, data);
    for (int field = 0; field < 5; field++)
      if (data[4 * field +: 4] != 4'h0 && data[4 * field +: 4] != 4'hF)
        fail($sformatf("DESKEW_EVENTS %h: members under the same stimulus differ", data));
  endtask

  task automatic watch_uniform(input real ns);
    realtime start;
    start = $realtime;
    while ($realtime - start < ns)
      check_uniform_group();
  endtask

  task automatic wait_uniform(input real timeout_ns);
    bit done;
    done = 0;
    fork
      begin
        wait_stable(4'hF, timeout_ns);
        done = 1;
      end
      while (!done)
        check_uniform_group();
    join
  endtask

  // Per-member registers are read one after another, so a round of reads that straddles a change
  // is repeated, up to three rounds, before the members are taken to differ.
  task automatic compare_member_reg(input bit [15:0] offset, input bit [31:0] mask, input string what,
                                    output bit [31:0] value);
    bit [31:0] data [MEMBERS];
    bit same;
    for (int attempt = 0; attempt < 3; attempt++) begin
      for (int n = 0; n < MEMBERS; n++)
        reg_read(member_base(n) + offset, data[n]);
      same = 1;
      for (int n = 1; n < MEMBERS; n++)
        if (((data[n] ^ data[0]) & mask) != 0)
          same = 0;
      if (same)
        break;
    end
    if (!same)
      fail($sformatf("%s differs between members under the same stimulus: %h %h %h %h",
                     what, data[0], data[1], data[2], data[3]));
    value = data[0] & mask;
  endtask

  task automatic expect_member_reg(input bit [15:0] offset, input bit [31:0] mask, input bit [31:0] expected,
                                   input string what);
    bit [31:0] value;
    compare_member_reg(offset, mask, what, value);
    if (value != (expected & mask))
      fail($sformatf("%s reads %h on every member, expected %h under mask %h", what, value, expected, mask));
  endtask

  // All members must read the same EVENTS, and the bits under mask must read expected.
  task automatic expect_member_events(input bit [31:0] expected, input bit [31:0] mask, input string what);
    bit [31:0] value;
    compare_member_reg(EVENTS, 32'h3F, $sformatf("EVENTS after %s", what), value);
    if ((value & mask) != expected)
      fail($sformatf("EVENTS %h on every member after %s, expected %h under mask %h", value, what, expected, mask));
  endtask

  task automatic clear_member_events();
    for (int n = 0; n < MEMBERS; n++)
      reg_write(member_base(n) + EVENTS, 32'h3F);
    reg_write(DESKEW_EVENTS, 32'hF_FFFF);
  endtask

  // Every member clock stops, so each FIFO runs empty, leaves RUN and holds its integrator.
  // The loop settles over about 65,000 cycles at kp 32, so the sign is checked only when asked.
  task automatic compare_held_integrators(input bit settled);
    bit [31:0] data;
    for (int n = 0; n < MEMBERS; n++)
      member_clock_on[n] = 0;
    #(1000.0);
    expect_member_reg(STATUS, 32'h30, 32'h10, "FIFO state with the member clocks stopped");
    compare_member_reg(SRC_INTEGRATOR, 32'hFFFF_FFFF, "SRC_INTEGRATOR with the loops held", data);
    note($sformatf("SRC_INTEGRATOR %h on every member with the loops held", data));
    if (settled && signed'(data) <= 0)
      fail($sformatf("SRC_INTEGRATOR %h for members at +100 ppm, expected positive", data));
    for (int n = 0; n < MEMBERS; n++)
      member_clock_on[n] = 1;
  endtask

  // Every member gets the same stimulus: clock edges, data, loopback delay and byte offset, and
  // the same faults at the same moment. Since each member port and register must then agree,
  // a fault inside one member shows even where the outcome alone would pass. The small source
  // integrator gain makes the low integrator bits count.
  task automatic test_lockstep();
    bit [31:0] data;
    lockstep_run = 1;
    member_ppm = '{100.0, 100.0, 100.0, 100.0};
    loop_delay = '{70, 70, 70, 70};
    byte_offset = '{0, 0, 0, 0};
    marker_bit = '{45, 45, 45, 45};
    power_up(0);

    // member resets held while registers are written, so that no member runs ahead
    for (int n = 0; n < MEMBERS; n++)
      mrx_rst_n[n] = 0;
    for (int n = 0; n < MEMBERS; n++)
      reg_write(member_base(n) + SRC_GAINS, 32'h0000_0220);  // kp 32, ki 2
    program_group(4'hF);
    release_member_resets();
    lockstep_armed = 1;
    wait_uniform(30000.0);
    quiet = 1;
    check_running(4'hF);
    expect_member_reg(STATUS, 32'h7FF, 32'h227, "STATUS in traffic");  // in frame and locked, FIFO and sink in RUN
    expect_member_reg(BIP_ERRORS, 32'hFFFF_FFFF, 0, "BIP_ERRORS in clean traffic");
    for (int row = 0; row < 4; row++)
      expect_member_reg(RX_OH0 + 16'(row), 32'hFFFF_FFFF, tx_overhead[0][row], "RX_OH");
    clear_member_events();

    // member resets in traffic, on every member at once
    set_traffic_checks(0);
    for (int k = 0; k < 40; k++) begin
      #(real'(random_range(150, 600)));
      reset_members_together(random_range(16, 24));
    end
    wait_uniform(40000.0);
    set_traffic_checks(1);
    trace_fills(6000.0, 4'hF);
    check_running(4'hF);
    compare_member_reg(EVENTS, 32'h3F, "EVENTS after member resets", data);
    clear_member_events();

    // loops held with the member clocks stopped
    set_traffic_checks(0);
    compare_held_integrators(0);
    wait_uniform(40000.0);
    expect_member_events(32'h08, 32'h08, "the member clocks stopped");
    clear_member_events();

    // four errored FAS in a row keep every member in frame
    for (int n = 0; n < MEMBERS; n++)
      corrupt_fas[n] = 4;
    watch_uniform(6500.0);
    expect_member_events(32'h00, 32'h01, "four errored FAS");

    // six errored FAS in a row take every member out of frame
    for (int n = 0; n < MEMBERS; n++)
      corrupt_fas[n] = 6;
    watch_uniform(7000.0);
    wait_uniform(60000.0);
    expect_member_events(32'h01, 32'h01, "six errored FAS");
    clear_member_events();

    // 140 invalid sync headers, so that 65 fall in one window of 1024
    for (int n = 0; n < MEMBERS; n++)
      gen_bad_headers[n] = 140;
    watch_uniform(4000.0);
    wait_uniform(60000.0);
    expect_member_events(32'h02, 32'h03, "invalid sync headers");
    clear_member_events();

    // frame cut: three and a half frames never arrive. Every third FAS stays errored until the
    // group runs again, so the framer must regain frame between errored FAS and keep it.
    for (int n = 0; n < MEMBERS; n++) begin
      check_suspend[n] = 1;
      loop_cut[n] = 3 * FRAME_WORDS + FRAME_WORDS / 2;
      fas_every[n] = 3;
    end
    watch_uniform(3.5 * FRAME_WORDS / 0.7615 * core_period + 9000.0);
    for (int n = 0; n < MEMBERS; n++) begin
      check_suspend[n] = 0;
      check_state[n] = LENIENT;
    end
    wait_uniform(60000.0);
    for (int n = 0; n < MEMBERS; n++)
      fas_every[n] = 0;
    expect_member_events(32'h01, 32'h01, "a frame cut");
    clear_member_events();

    // five marker groups without the lane-0 marker
    for (int n = 0; n < MEMBERS; n++)
      gen_drop_markers[n] = 5;
    watch_uniform(real'(spacing) * member_period(0) * 6.0);
    wait_uniform(60000.0);
    expect_member_events(32'h04, 32'h05, "lost markers");
    clear_member_events();

    // BIP-8: three bits in each of two frames
    set_traffic_checks(1);
    for (int n = 0; n < MEMBERS; n++)
      reg_write(member_base(n) + BIP_ERRORS, 0);
    for (int n = 0; n < MEMBERS; n++) begin
      corrupt_bip_mask[n] = 8'h07;
      corrupt_bip[n] = 2;
    end
    #(6000.0);
    expect_member_reg(BIP_ERRORS, 32'hFFFF_FFFF, 6, "BIP_ERRORS after two frames with 3 bits");
    for (int n = 0; n < MEMBERS; n++)
      reg_write(member_base(n) + BIP_ERRORS, 0);
    trace_fills(3000.0, 4'hF);
    check_running(4'hF);
    expect_member_reg(BIP_ERRORS, 32'hFFFF_FFFF, 0, "BIP_ERRORS after clear in clean traffic");
    expect_member_reg(STATUS, 32'h7FF, 32'h227, "STATUS in traffic");
    set_traffic_checks(0);
    compare_held_integrators(1);
  endtask

  // Member n's marker offset against the others may move by at most REALIGN_CYCLES from its value
  // before a delay step, in every marker group after it.
  task automatic follow_step(input int n, input int groups, input real offset_before, output real peak);
    real offset;
    real low;
    real high;
    peak = 0.0;
    for (int k = 0; k < groups && check_state[n] == ALIGNED; k++) begin
      measure_exit_offset(n, 2, offset, low, high);
      if (high - offset_before > peak)
        peak = high - offset_before;
      if (offset_before - low > peak)
        peak = offset_before - low;
    end
  endtask

  task automatic read_targets(output int target [MEMBERS]);
    bit [31:0] data;
    for (int n = 0; n < MEMBERS; n++) begin
      reg_read(member_base(n) + SKEW_FILL, data);
      target[n] = int'(data[25:16]);
    end
  endtask

  // Delay steps after the release, within the window and at the reset sink gains: the fill
  // targets take up each step at the next marker group, so the markers keep leaving together
  // with no event. Then the latest member drifts later until the earliest member's target would
  // pass the buffer, which must give that member's overflow and a re-acquire.
  task automatic test_delay_step_after_release();
    bit [31:0] data;
    real offset_before;
    real peak;
    int target_before [MEMBERS];
    int target_after [MEMBERS];
    int rise;
    realtime start;
    loop_delay = '{0, 600, 300, 150};
    marker_bit = '{0, 62, 63, 72};
    power_up(0);
    program_group(4'hF);
    wait_stable(4'hF, 30000.0);
    quiet = 1;
    reg_write(DESKEW_EVENTS, 32'hF_FFFF);
    reg_write(REACQUIRE_COUNT, 0);

    // latest member 6 cycles later: the others buffer about 4.5 words more
    read_targets(target_before);
    measure_exit_offset(1, 4, offset_before, peak, peak);
    loop_delay[1] += 6;
    follow_step(1, 12, offset_before, peak);
    note($sformatf("member 1 markers %0.2f cycles after the others before a 6-cycle step, moved by at most %0.2f after it",
                   offset_before, peak));
    if (peak > REALIGN_CYCLES)
      fail($sformatf("a 6-cycle delay step moved member 1's markers by up to %0.2f cycles at the reset gains", peak));
    read_targets(target_after);
    for (int n = 0; n < MEMBERS; n++) begin
      rise = target_after[n] - target_before[n];
      note($sformatf("member %0d fill target %0d before the step of member 1, %0d after", n, target_before[n], target_after[n]));
      if (n == 1 ? (rise < -2 || rise > 2) : (rise < 2 || rise > 7))
        fail($sformatf("member %0d fill target moved from %0d to %0d after a 6-cycle step of member 1",
                       n, target_before[n], target_after[n]));
    end

    // earliest member 5 cycles later: member 1 still moved latest, so member 0 alone buffers less
    target_before = target_after;
    measure_exit_offset(0, 4, offset_before, peak, peak);
    loop_delay[0] += 5;
    follow_step(0, 12, offset_before, peak);
    note($sformatf("member 0 markers %0.2f cycles after the others before a 5-cycle step, moved by at most %0.2f after it",
                   offset_before, peak));
    if (peak > REALIGN_CYCLES)
      fail($sformatf("a 5-cycle delay step moved member 0's markers by up to %0.2f cycles at the reset gains", peak));
    read_targets(target_after);
    for (int n = 0; n < MEMBERS; n++) begin
      rise = target_after[n] - target_before[n];
      note($sformatf("member %0d fill target %0d before the step of member 0, %0d after", n, target_before[n], target_after[n]));
      if (n == 0 ? (rise < -6 || rise > -2) : (rise < -2 || rise > 2))
        fail($sformatf("member %0d fill target moved from %0d to %0d after a 5-cycle step of member 0",
                       n, target_before[n], target_after[n]));
    end
    expect_reg(DESKEW_EVENTS, 32'hF_FFFF, 0, "deskew events after delay steps within the window");
    expect_reg(REACQUIRE_COUNT, 32'hFFFF, 0, "re-acquire after delay steps within the window");
    for (int n = 0; n < MEMBERS; n++)
      check_member_events(n, 0, 32'h3F);

    // latest member drifting later, one cycle a microsecond, with a window that lets it
    window = 80;
    reg_write(DESKEW_WINDOW, window);
    for (int n = 0; n < MEMBERS; n++)
      reg_write(member_base(n) + SINK_GAINS, 32'h0000_1424);
    #(5000.0);
    quiet = 0;
    start = $realtime;
    while (check_state[0] == ALIGNED && $realtime - start < 100000.0) begin
      #(1000.0);
      loop_delay[1] += 1;
    end
    note($sformatf("member 0 client stream broke with member 1 %0d cycles later than at the release", loop_delay[1] - 600));
    reg_read(DESKEW_EVENTS, data);
    if (data[19:0] != 20'h00100)
      fail($sformatf("DESKEW_EVENTS %h after the earliest member's target passed the buffer, expected the overflow of member 0 alone", data));
    reg_read(REACQUIRE_COUNT, data);
    if (data[15:0] < 1)
      fail("no re-acquire after the earliest member's target passed the buffer");
    loop_delay[1] = 600;
    window = 8;
    reg_write(DESKEW_WINDOW, window);
    wait_stable(4'hF, 30000.0, 2500.0);
    reg_write(DESKEW_EVENTS, 32'hF_FFFF);
    quiet = 1;
    trace_fills(4000.0, 4'hF);
    check_running(4'hF);
  endtask

  // TARGETS THROUGH A RE-ACQUIRE
  // The earliest member is delayed by 4 to 6 words more than the window just after a marker group.
  // Its marker still reaches its buffer well before the others' markers leave, so step 3 of the
  // next group sets its window miss in the cycle of that group's step 4. The re-acquire wins, and
  // the targets read after it, while the members seek, must be those of the group before.
  task automatic test_reacquire_keeps_targets();
    bit [31:0] count;
    bit [31:0] events;
    bit [31:0] data;
    int target_before [MEMBERS];
    int target_after [MEMBERS];
    int early;
    int member;
    int words;
    int group;
    int breaks;
    int releases;
    bit all;
    realtime start;
    early = random_range(0, MEMBERS - 1);
    for (int n = 0; n < MEMBERS; n++) begin
      loop_delay[n] = (n == early) ? random_range(0, 40) : random_range(120, 320);
      marker_bit[n] = random_range(0, 127);
    end
    window = random_range(0, 1) ? 10 : 8;
    power_up(0);
    program_group(4'hF);
    wait_stable(4'hF, 30000.0);
    quiet = 1;
    reg_write(DESKEW_EVENTS, 32'hF_FFFF);
    reg_write(REACQUIRE_COUNT, 0);

    // delay steps within the window, each on a member of its own
    group = latest_group + 1;
    member = random_range(0, MEMBERS - 1);
    for (int k = 0; k < 2; k++, group += 3) begin
      wait_group_exit(group, 4'hF, all);
      member = (member + random_range(1, MEMBERS - 1)) % MEMBERS;
      words = random_range(2, window - 3);
      loop_skip[member] = words;
      note($sformatf("member %0d delayed by %0d words at window %0d", member, words, window));
    end
    wait_group_exit(group, 4'hF, all);
    expect_reg(DESKEW_EVENTS, 32'hF_FFFF, 0, "deskew events after delay steps within the window");
    expect_reg(REACQUIRE_COUNT, 32'hFFFF, 0, "re-acquire after delay steps within the window");

    // a delay beyond the window, just after the targets of one group are set
    group++;
    wait_group_exit(group, 4'hF, all);
    repeat (MEASURE_CYCLES) @(negedge core_clk);
    read_targets(target_before);
    words = window + random_range(4, 6);
    quiet = 0;
    breaks = total_breaks();
    releases = total_releases();
    loop_skip[early] = words;
    start = $realtime;
    while (total_breaks() == breaks && $realtime - start < 5000.0)
      @(negedge core_clk);
    if (total_breaks() == breaks)
      fail($sformatf("no re-acquire after a delay of member %0d by %0d words at window %0d", early, words, window));

    // between the re-acquire and the next release
    reg_read(DESKEW_EVENTS, events);
    reg_read(REACQUIRE_COUNT, count);
    read_targets(target_after);
    reg_read(DESKEW_STATUS, data);
    if (data[0] || total_releases() != releases)
      fail($sformatf("DESKEW_STATUS %h: the group released again before the fill targets were read", data));
    note($sformatf("member %0d delayed by %0d words at window %0d: DESKEW_EVENTS %h, %0d re-acquires", early, words,
                   window, events, count[15:0]));
    if (events[19:0] != 20'h10 << early)
      fail($sformatf("DESKEW_EVENTS %h after a delay of member %0d by %0d words, expected its window miss alone",
                     events, early, words));
    if (count[15:0] != 1)
      fail($sformatf("REACQUIRE_COUNT %0d after a delay of member %0d by %0d words, expected 1", count[15:0], early, words));
    for (int n = 0; n < MEMBERS; n++) begin
      note($sformatf("member %0d fill target %0d before the group, %0d after its re-acquire", n, target_before[n],
                     target_after[n]));
      if (target_after[n] != target_before[n])
        fail($sformatf("member %0d fill target moved from %0d to %0d in a group that re-acquired", n, target_before[n],
                       target_after[n]));
    end

    // the group runs again after exactly one re-acquire
    wait_stable(4'hF, 30000.0, 2500.0);
    expect_reg(REACQUIRE_COUNT, 32'hFFFF, 1, "re-acquires after one delay beyond the window");
    reg_write(DESKEW_EVENTS, 32'hF_FFFF);
    quiet = 1;
    check_running(4'hF);
  endtask

  // WHOLE-WINDOW STEP
  // A member that is not the latest is delayed or advanced by the window in words just after a
  // marker group, at the release window and at sink gains of kp +sink_kp (36 unless given) and
  // ki 14. Each member's odu_rx cadence is the carry of a nominal NCO of the bench at a phase of
  // its own. Every member is delayed by the window before the release, so that any of them can be
  // advanced. The step must give no event and no re-acquire. The largest move of any member's
  // marker exit from its offset before the step is printed for each of the next STEP_GROUPS
  // groups and held to the bounds measured at kp 36 and kp 32, in ninths of a cycle, because the
  // offset before is the mean of three groups and each offset is in thirds. The step comes within
  // the group measure of the marker group just before it, so the step 4 of that group already
  // takes up most of it.
  task automatic test_whole_window_step();
    localparam int STEP_GROUPS = 6;
    localparam int STEP_FIRST_NINTHS = 9;           // first group after the step
    localparam int STEP_LATER_NINTHS = 9;           // from the second group on
    bit [31:0] count;
    bit [31:0] events;
    int kp;
    int target [MEMBERS];
    int target_after [MEMBERS];
    int latest;
    int member;
    int step_group;
    int breaks;
    bit advance;
    string direction;
    int group;
    bit all;
    real offset [MEMBERS];
    real offset_before [MEMBERS];
    real largest [STEP_GROUPS];
    int bound;
    string moves;
    if (!$value$plusargs("sink_kp=%d", kp))
      kp = 36;
    spread_cadence_phases(MEMBERS);
    for (int n = 0; n < MEMBERS; n++) begin
      loop_own_cadence[n] = 1;
      loop_delay[n] = random_range(0, 300);
      marker_bit[n] = random_range(0, 127);
    end
    note($sformatf("cadence phases %0.3f %0.3f %0.3f %0.3f, loopback delays %0d %0d %0d %0d cycles",
                   real'(loop_phase[0]) / real'(NCO_ONE), real'(loop_phase[1]) / real'(NCO_ONE),
                   real'(loop_phase[2]) / real'(NCO_ONE), real'(loop_phase[3]) / real'(NCO_ONE),
                   loop_delay[0], loop_delay[1], loop_delay[2], loop_delay[3]));
    power_up(0);
    for (int n = 0; n < MEMBERS; n++) begin
      loop_skip[n] = window;
      reg_write(member_base(n) + SINK_GAINS, 32'h0000_0E00 | 32'(kp));
    end
    program_group(4'hF);
    wait_stable(4'hF, 30000.0);
    quiet = 1;
    reg_write(DESKEW_EVENTS, 32'hF_FFFF);
    reg_write(REACQUIRE_COUNT, 0);
    read_targets(target);
    latest = 0;
    for (int n = 1; n < MEMBERS; n++)
      if (target[n] < target[latest])
        latest = n;
    member = random_range(0, MEMBERS - 2);
    if (member >= latest)
      member++;
    advance = random_range(0, 1);
    direction = advance ? "advanced" : "delayed";

    // offsets before
    offset_before = '{default: 0.0};
    group = latest_group + 2;
    for (int k = 0; k < 3; k++, group++) begin
      exit_offsets(group, offset, all);
      if (!all)
        return;
      for (int n = 0; n < MEMBERS; n++)
        offset_before[n] += offset[n] / 3.0;
    end

    // the step, then the groups after it until one re-acquires
    step_group = group;
    breaks = total_breaks();
    if (advance)
      loop_lag[member] -= window;
    else
      loop_skip[member] = window;
    moves = "";
    for (int k = 0; k < STEP_GROUPS; k++, group++) begin
      do begin
        @(negedge core_clk);
        all = 1;
        for (int n = 0; n < MEMBERS; n++)
          if (exit_tag[n][group % MARKER_RING] != group)
            all = 0;
      end while (!all && total_breaks() == breaks);
      if (!all) begin
        moves = {moves, " re-acquired"};
        break;
      end
      exit_offsets(group, offset, all);
      largest[k] = 0.0;
      for (int n = 0; n < MEMBERS; n++) begin
        if (offset[n] - offset_before[n] > largest[k])
          largest[k] = offset[n] - offset_before[n];
        if (offset_before[n] - offset[n] > largest[k])
          largest[k] = offset_before[n] - offset[n];
      end
      moves = {moves, $sformatf(" %0.2f", largest[k])};
      bound = (k == 0) ? STEP_FIRST_NINTHS : STEP_LATER_NINTHS;
      if (int'(largest[k] * 9.0) > bound)
        fail($sformatf("a step of member %0d by %0d words moved a marker by %0.2f cycles in group %0d after it, more than %0.2f",
                       member, window, largest[k], k + 1, real'(bound) / 9.0));
    end
    reg_read(DESKEW_EVENTS, events);
    reg_read(REACQUIRE_COUNT, count);
    read_targets(target_after);
    note($sformatf("kp %0d, fill targets %0d %0d %0d %0d, member %0d %s by %0d words before group %0d, largest marker moves in cycles%s, fill targets after %0d %0d %0d %0d, DESKEW_EVENTS %h, %0d re-acquires",
                   kp, target[0], target[1], target[2], target[3], member, direction, window, step_group, moves,
                   target_after[0], target_after[1], target_after[2], target_after[3], events, count[15:0]));
    if (events[19:0] != 0 || count[15:0] != 0)
      fail($sformatf("DESKEW_EVENTS %h and %0d re-acquires after a step of member %0d by the window of %0d words",
                     events, count[15:0], member, window));
    for (int n = 0; n < MEMBERS; n++)
      check_member_events(n, 0, 32'h3F);
  endtask

  // CONTAINER STOP
  // Four members on containers of one rate, each odu_rx cadence at a phase of its own, released at
  // the window of +window (8 unless given). Once the fill targets are measured, the member with the
  // lowest target gets STOP_COUNT stops of +stop core cycles with no container word, one in each
  // marker period at a random point of it. After each stop its words come in every cycle until
  // they are back on their cadence. No stop may give an event or a re-acquire.
  task automatic test_container_stop();
    localparam int STOP_COUNT = 4;
    bit [31:0] events;
    bit [31:0] count;
    int stop;
    int target [MEMBERS];
    int latest;
    int group;
    int breaks;
    int offset;
    string offsets;
    if (!$value$plusargs("window=%d", window))
      window = 8;
    if (!$value$plusargs("stop=%d", stop))
      stop = 9;
    spread_cadence_phases(MEMBERS);
    for (int n = 0; n < MEMBERS; n++) begin
      loop_own_cadence[n] = 1;
      loop_delay[n] = random_range(0, 300);
      marker_bit[n] = random_range(0, 127);
      byte_offset[n] = random_range(0, 15);
    end
    note($sformatf("cadence phases %0.3f %0.3f %0.3f %0.3f, loopback delays %0d %0d %0d %0d cycles",
                   real'(loop_phase[0]) / real'(NCO_ONE), real'(loop_phase[1]) / real'(NCO_ONE),
                   real'(loop_phase[2]) / real'(NCO_ONE), real'(loop_phase[3]) / real'(NCO_ONE),
                   loop_delay[0], loop_delay[1], loop_delay[2], loop_delay[3]));
    power_up(0);
    program_group(4'hF);
    wait_stable(4'hF, 30000.0);
    quiet = 1;
    reg_write(DESKEW_EVENTS, 32'hF_FFFF);
    reg_write(REACQUIRE_COUNT, 0);

    // fill targets measured and moved once by a marker group
    repeat (TARGET_CYCLES) @(negedge core_clk);
    group = latest_group + 1;
    breaks = total_breaks();
    do
      @(negedge core_clk);
    while (exit_tag[0][group % MARKER_RING] != group && total_breaks() == breaks);
    repeat (MEASURE_CYCLES + 8) @(negedge core_clk);
    read_targets(target);
    latest = 0;
    for (int n = 1; n < MEMBERS; n++)
      if (target[n] < target[latest])
        latest = n;

    // stops
    offsets = "";
    for (int k = 0; k < STOP_COUNT && total_breaks() == breaks; k++) begin
      group = latest_group + 1;
      do
        @(negedge core_clk);
      while (exit_tag[latest][group % MARKER_RING] != group && total_breaks() == breaks);
      offset = random_range(0, 1300);
      offsets = {offsets, $sformatf(" %0d", offset)};
      repeat (offset) @(negedge core_clk);
      loop_stop[latest] = stop;
    end
    for (int k = 0; k < 2 && total_breaks() == breaks; k++) begin
      group = latest_group + 1;
      do
        @(negedge core_clk);
      while (exit_tag[latest][group % MARKER_RING] != group && total_breaks() == breaks);
    end
    repeat (MEASURE_CYCLES + 8) @(negedge core_clk);

    reg_read(DESKEW_EVENTS, events);
    reg_read(REACQUIRE_COUNT, count);
    note($sformatf("window %0d, fill targets %0d %0d %0d %0d, member %0d stopped for %0d cycles at%s cycles after its marker exits, DESKEW_EVENTS %h, %0d re-acquires",
                   window, target[0], target[1], target[2], target[3], latest, stop, offsets, events, count[15:0]));
    if (events[19:0] != 0 || count[15:0] != 0)
      fail($sformatf("DESKEW_EVENTS %h and %0d re-acquires after stops of member %0d for %0d cycles at window %0d%s",
                     events, count[15:0], latest, stop, window,
                     events[12 + latest] ? $sformatf(", underrun of member %0d", latest) : ""));
    for (int n = 0; n < MEMBERS; n++)
      check_member_events(n, 0, 32'h3F);
  endtask

  // FREQUENCY WORD BOUND
  // In every cycle ctx_freq must stay at or below FREQUENCY_TOP. Over each window of RATE_WINDOW
  // cycles in which a member stays aligned, its ctx_valid count must be the words that its
  // increments give, each increment taken RATE_LAG cycles before the ctx_valid that it steers. A
  // window starts at least 8 cycles after the member's release, which clears its client NCO.
  task automatic watch_frequency_bound();
    bit [23:0] lagged [MEMBERS][RATE_LAG + 1];
    bit over [MEMBERS];
    bit open [MEMBERS];
    longint begun [MEMBERS];
    longint counted [MEMBERS];
    real predicted [MEMBERS];
    real increment;
    int value;
    for (int n = 0; n < MEMBERS; n++) begin
      over[n] = 0;
      open[n] = 0;
      for (int k = 0; k <= RATE_LAG; k++)
        lagged[n][k] = ctx_freq[n];
    end
    while (bound_watch) begin
      @(negedge core_clk);
      for (int n = 0; n < MEMBERS; n++) begin
        value = int'(signed'(ctx_freq[n]));
        if (value > bound_peak[n])
          bound_peak[n] = value;
        if (value > FREQUENCY_TOP && !over[n]) begin
          over[n] = 1;
          fail($sformatf("member %0d ctx_freq %h is above %h, which asks for more than one client word a cycle",
                         n, ctx_freq[n], 24'(FREQUENCY_TOP)));
        end
        for (int k = RATE_LAG; k > 0; k--)
          lagged[n][k] = lagged[n][k - 1];
        lagged[n][0] = ctx_freq[n];

        // rate windows
        if (!core_armed || !core_rst_n || check_state[n] != ALIGNED || cycle < check_aligned_at[n] + 8) begin
          open[n] = 0;
          continue;
        end
        if (!open[n]) begin
          open[n] = 1;
          begun[n] = cycle;
          counted[n] = 0;
          predicted[n] = 0.0;
        end
        increment = real'(NOMINAL_SINK) + real'(int'(signed'(lagged[n][RATE_LAG]))) * 16777216.0;
        predicted[n] += increment / real'(NCO_ONE);
        if (ctx_valid[n])
          counted[n]++;
        if (cycle - begun[n] + 1 == RATE_WINDOW) begin
          bound_windows[n]++;
          if (predicted[n] > 0.9 * real'(RATE_WINDOW))
            bound_fast[n]++;
          if (real'(counted[n]) - predicted[n] > 1.5 || predicted[n] - real'(counted[n]) > 1.5)
            fail($sformatf("member %0d sent %0d client words in %0d cycles, where its ctx_freq (%h now) gives %0.1f",
                           n, counted[n], RATE_WINDOW, ctx_freq[n], predicted[n]));
          open[n] = 0;
        end
      end
    end
  endtask

  // One member's sink loop at ki 37 and kp 32, with its container 40 words ahead of its cadence,
  // drives its integrator to the top. Its frequency word must stop at one word a cycle and its
  // client cadence must keep to that word. A core reset must then bring it back into the group.
  task automatic test_sink_frequency_bound();
    int member;
    bit [31:0] count;
    bit [31:0] events;
    int windows_before;
    int exits;
    member = 1;
    loop_delay = '{20, 160, 100, 60};
    power_up(0);
    program_group(4'hF);
    wait_stable(4'hF, 30000.0);
    quiet = 1;
    check_running(4'hF);
    for (int n = 0; n < MEMBERS; n++) begin
      bound_peak[n] = -(1 << 23);
      bound_windows[n] = 0;
      bound_fast[n] = 0;
    end
    bound_watch = 1;
    fork
      watch_frequency_bound();
    join_none

    // reset gains: the rate check passes on every member
    #(3000.0);
    for (int n = 0; n < MEMBERS; n++)
      if (bound_windows[n] == 0)
        fail($sformatf("member %0d: no client rate window checked at the reset gains", n));

    // ki 37, then 40 words more than the target just after a marker exit, so that the member
    // runs at its top rate for some hundreds of cycles before the next marker group. An underrun
    // can be followed by a few words before the re-acquire flushes the buffer.
    quiet = 0;
    check_lenient[member] = 1;
    reg_write(member_base(member) + SINK_GAINS, 32'h0000_2520);
    exits = last_exit_group[member];
    while (last_exit_group[member] == exits)
      @(negedge core_clk);
    loop_delay[member] -= 53;
    windows_before = bound_windows[member];
    #(12000.0);
    reg_read(DESKEW_EVENTS, events);
    reg_read(REACQUIRE_COUNT, count);
    note($sformatf("member %0d at ki 37: ctx_freq up to %h, %0d rate windows (%0d near one word a cycle), DESKEW_EVENTS %h, %0d re-acquires",
                   member, 24'(bound_peak[member]), bound_windows[member] - windows_before, bound_fast[member],
                   events, count[15:0]));
    if (bound_fast[member] == 0)
      fail($sformatf("member %0d: no client rate window checked near one word a cycle", member));

    // core reset, then the group again at the reset gains
    core_reset_alone(32);
    loop_delay[member] += 53;
    check_lenient[member] = 0;
    @(negedge core_clk);
    rearm_core();
    expect_reg(member_base(member) + SINK_GAINS, 32'hFFFF_FFFF, GAINS_RESET, "SINK_GAINS after a core reset");
    program_group(4'hF);
    wait_stable(4'hF, 30000.0);
    quiet = 1;
    reg_write(DESKEW_EVENTS, 32'hF_FFFF);
    reg_write(REACQUIRE_COUNT, 0);
    windows_before = bound_windows[member];
    trace_fills(6000.0, 4'hF);
    check_running(4'hF);
    expect_reg(REACQUIRE_COUNT, 32'hFFFF, 0, "re-acquire after the core reset");
    expect_reg(DESKEW_EVENTS, 32'hF_FFFF, 0, "deskew events after the core reset");
    for (int n = 0; n < MEMBERS; n++)
      check_member_events(n, 0, 32'h3F);
    note($sformatf("member %0d after the core reset: ctx_freq %h, %0d rate windows", member, ctx_freq[member],
                   bound_windows[member] - windows_before));
    if (bound_windows[member] - windows_before < 8)
      fail($sformatf("member %0d: only %0d client rate windows after the core reset", member,
                     bound_windows[member] - windows_before));
    bound_watch = 0;
  endtask

  // LATEST MEMBER DELAY
  // Marker exit of every member against the mean exit of the others in one group, in core cycles
  task automatic exit_offsets(input int group, output real offset [MEMBERS], output bit all);
    real total;
    wait_group_exit(group, 4'hF, all);
    if (!all)
      return;
    total = 0.0;
    for (int n = 0; n < MEMBERS; n++)
      total += real'(exit_at[n][group % MARKER_RING]);
    for (int n = 0; n < MEMBERS; n++)
      offset[n] = real'(exit_at[n][group % MARKER_RING]) - (total - real'(exit_at[n][group % MARKER_RING])) / real'(MEMBERS - 1);
  endtask

  // Peak move of each member's marker offset from offset_before over the next groups
  task automatic follow_offsets(inout int group, input int groups, input real offset_before [MEMBERS],
                                output real peak [MEMBERS]);
    real offset [MEMBERS];
    bit all;
    peak = '{default: 0.0};
    for (int k = 0; k < groups; k++, group++) begin
      exit_offsets(group, offset, all);
      if (!all)
        return;
      for (int n = 0; n < MEMBERS; n++) begin
        if (offset[n] - offset_before[n] > peak[n])
          peak[n] = offset[n] - offset_before[n];
        if (offset_before[n] - offset[n] > peak[n])
          peak[n] = offset_before[n] - offset[n];
      end
    end
  endtask

  task automatic expect_undisturbed(input string what, input bit [31:0] count, input real offset_before [MEMBERS],
                                    input real peak [MEMBERS]);
    for (int n = 0; n < MEMBERS; n++) begin
      note($sformatf("%s: member %0d markers %0.2f cycles from the others before, moved by at most %0.2f after",
                     what, n, offset_before[n], peak[n]));
      if (peak[n] > REALIGN_CYCLES)
        fail($sformatf("%s moved member %0d's markers by up to %0.2f cycles", what, n, peak[n]));
    end
    expect_reg(DESKEW_EVENTS, 32'hF_FFFF, 0, $sformatf("deskew events after %s", what));
    expect_reg(REACQUIRE_COUNT, 32'hFFFF, count, $sformatf("re-acquire after %s", what));
    for (int n = 0; n < MEMBERS; n++)
      check_member_events(n, 0, 32'h3F);
  endtask

  // The member with the lowest release target has the latest markers, and that target must absorb
  // a change of up to the window of the release. It is held back by that many words and catches
  // up, and then its container is delayed by exactly that many words, one skipped slot in every
  // other slot so that no gap comes near a loss of signal. Neither may disturb the group, which
  // keeps the window of its release.
  //
  // A fill target is the release target plus the member's lead, rounded to whole words. Each change
  // is within a word of its marker's move, so a lead is within 2 words of the move of its marker
  // against the latest member's, and the rounded target within LEAD_ERROR words. After the delay
  // the latest member's change is the lowest by far, so it keeps its release target exactly.
  task automatic latest_member_delay(input int release_window);
    bit [31:0] count;
    int target_before [MEMBERS];
    int target_after [MEMBERS];
    int latest;
    int group;
    int rise;
    bit all;
    longint lag;
    string what;
    real offset [MEMBERS];
    real offset_before [MEMBERS];
    real peak [MEMBERS];
    if (target_group != release_group[0])
      fail($sformatf("no release targets read at the release on marker group %0d", release_group[0]));
    read_targets(target_before);
    latest = 0;
    for (int n = 1; n < MEMBERS; n++)
      if (release_target[n] < release_target[latest])
        latest = n;
    note($sformatf("released at window %0d: release targets %0d %0d %0d %0d, fill targets %0d %0d %0d %0d, member %0d latest",
                   release_window, release_target[0], release_target[1], release_target[2], release_target[3],
                   target_before[0], target_before[1], target_before[2], target_before[3], latest));
    for (int n = 0; n < MEMBERS; n++) begin
      rise = target_before[n] - release_target[n];
      if (rise < 0 || rise > LEAD_ERROR)
        fail($sformatf("member %0d fill target %0d with no marker moved, release target %0d",
                       n, target_before[n], release_target[n]));
    end
    reg_write(DESKEW_EVENTS, 32'hF_FFFF);
    reg_read(REACQUIRE_COUNT, count);

    // offsets before
    offset_before = '{default: 0.0};
    group = latest_group + 2;
    for (int k = 0; k < 3; k++, group++) begin
      exit_offsets(group, offset, all);
      if (!all)
        return;
      for (int n = 0; n < MEMBERS; n++)
        offset_before[n] += offset[n] / 3.0;
    end

    // hold, then back to back
    lag = loop_lag[latest];
    loop_hold_until[latest] = cycle + 1000;
    while (loop_lag[latest] < lag + release_window)
      @(negedge core_clk);
    loop_hold_until[latest] = 0;
    loop_lag[latest] = lag;
    what = $sformatf("a hold of member %0d for %0d words", latest, release_window);
    follow_offsets(group, 3, offset_before, peak);
    expect_undisturbed(what, count, offset_before, peak);

    // delay
    loop_skip[latest] = release_window;
    what = $sformatf("a delay of member %0d by %0d words", latest, release_window);
    follow_offsets(group, 8, offset_before, peak);
    if (loop_skip[latest] != 0)
      fail($sformatf("member %0d container still has %0d slots to skip", latest, loop_skip[latest]));
    expect_undisturbed(what, count, offset_before, peak);

    // the latest member keeps its release target and the others buffer the delay
    read_targets(target_after);
    for (int n = 0; n < MEMBERS; n++) begin
      rise = target_after[n] - release_target[n];
      note($sformatf("member %0d fill target %0d before the delay, %0d after, release target %0d",
                     n, target_before[n], target_after[n], release_target[n]));
      if (n == latest ? rise != 0 : (rise < release_window - LEAD_ERROR || rise > release_window + LEAD_ERROR))
        fail($sformatf("member %0d fill target %0d after %s, release target %0d",
                       n, target_after[n], what, release_target[n]));
    end
  endtask

  // Every member leaves the group and comes back, so the group releases again at the new window.
  // The members seek from wherever their streams are, so they can be held at markers of two groups,
  // and the one held at the earlier group then overflows and re-acquires.
  task automatic release_again(input int window_value);
    set_disabled_checks(1);
    for (int n = 0; n < MEMBERS; n++)
      check_grace[n] = cycle + 200;
    reg_write(MEMBER_ENABLE, 0);
    #(2000.0);
    window = window_value;
    reg_write(DESKEW_WINDOW, window);
    set_disabled_checks(0);
    reg_write(MEMBER_ENABLE, 32'hF);
    wait_stable(4'hF, 30000.0);
  endtask

  task automatic test_latest_member_delay();
    loop_delay = '{60, 150, 0, 110};
    marker_bit = '{0, 62, 63, 72};
    target_watch = 1;
    fork
      read_release_targets();
    join_none
    power_up(0);
    program_group(4'hF);
    wait_stable(4'hF, 30000.0);
    target_watch = 0;
    wait (!target_reading);
    quiet = 1;
    latest_member_delay(8);
    target_watch = 1;
    fork
      read_release_targets();
    join_none
    release_again(16);
    target_watch = 0;
    wait (!target_reading);
    latest_member_delay(16);
    check_running(4'hF);
  endtask

  // Cadence phases of the first members, each at least 1/8 of a slot from the others
  task automatic spread_cadence_phases(input int members);
    bit apart;
    longint unsigned gap;
    do begin
      for (int n = 0; n < MEMBERS; n++)
        loop_phase[n] = random64() & (NCO_ONE - 1);
      apart = 1;
      for (int a = 0; a < members; a++)
        for (int b = a + 1; b < members; b++) begin
          gap = (loop_phase[a] - loop_phase[b]) & (NCO_ONE - 1);
          if (gap < NCO_ONE / 8 || gap > NCO_ONE - NCO_ONE / 8)
            apart = 0;
        end
    end while (!apart);
  endtask

  // OWN CADENCES
  // Every member's container slots at the carries of an NCO of the bench, with random loopback
  // delays, marker bits and byte offsets
  task automatic own_cadences();
    spread_cadence_phases(MEMBERS);
    for (int n = 0; n < MEMBERS; n++) begin
      loop_own_cadence[n] = 1;
      loop_delay[n] = random_range(0, 80);
      marker_bit[n] = random_range(0, 127);
      byte_offset[n] = random_range(0, 15);
    end
    note($sformatf("cadence phases %0.3f %0.3f %0.3f %0.3f, loopback delays %0d %0d %0d %0d cycles",
                   real'(loop_phase[0]) / real'(NCO_ONE), real'(loop_phase[1]) / real'(NCO_ONE),
                   real'(loop_phase[2]) / real'(NCO_ONE), real'(loop_phase[3]) / real'(NCO_ONE),
                   loop_delay[0], loop_delay[1], loop_delay[2], loop_delay[3]));
  endtask

  // TARGETS WITH NO MARKER MOVING
  // Containers a few ppm off nominal at one rate, at the fastest specified sink gains. Once the
  // loops have settled, no fill target may move, and each ctx_freq averaged over the reads must
  // give the containers' word rate.
  task automatic test_steady_targets();
    localparam real CADENCE_PPM = 5.0;
    localparam int READS = 60;
    localparam int READ_CYCLES = 1000;
    localparam real FREQUENCY_ERROR = 8.0;          // ctx_freq steps, 0.6 ppm
    bit [31:0] events;
    bit [31:0] count;
    int target_first [MEMBERS];
    int target [MEMBERS];
    bit moved [MEMBERS];
    real frequency_sum [MEMBERS];
    longint summed;
    real expected;
    real average;
    own_cadences();
    member_ppm = '{default: CADENCE_PPM};
    cadence_increment = longint'(real'(NOMINAL_SOURCE) * (1.0 + CADENCE_PPM * 1.0e-6));
    spacing = 1056;
    power_up(0);
    for (int n = 0; n < MEMBERS; n++)
      reg_write(member_base(n) + SINK_GAINS, 32'h0000_1624);
    program_group(4'hF);
    wait_stable(4'hF, 30000.0);
    check_running(4'hF);
    quiet = 1;
    repeat (TARGET_CYCLES + 16384) @(negedge core_clk);
    reg_write(DESKEW_EVENTS, 32'hF_FFFF);
    reg_write(REACQUIRE_COUNT, 0);

    // targets and frequency words
    read_targets(target_first);
    moved = '{default: 0};
    frequency_sum = '{default: 0.0};
    summed = 0;
    for (int k = 0; k < READS; k++) begin
      repeat (READ_CYCLES) begin
        @(negedge core_clk);
        for (int n = 0; n < MEMBERS; n++)
          frequency_sum[n] += real'(int'(signed'(ctx_freq[n])));
        summed++;
      end
      read_targets(target);
      for (int n = 0; n < MEMBERS; n++)
        if (target[n] != target_first[n] && !moved[n]) begin
          moved[n] = 1;
          fail($sformatf("member %0d fill target moved from %0d to %0d with no marker moving", n, target_first[n], target[n]));
        end
    end
    expected = real'(NOMINAL_SINK) * CADENCE_PPM * 1.0e-6 / 16777216.0;
    for (int n = 0; n < MEMBERS; n++) begin
      average = frequency_sum[n] / real'(summed);
      note($sformatf("member %0d fill target %0d, ctx_freq %0.1f on average against %0.1f for the containers' rate",
                     n, target_first[n], average, expected));
      if (average - expected > FREQUENCY_ERROR || expected - average > FREQUENCY_ERROR)
        fail($sformatf("member %0d ctx_freq %0.1f on average, %0.1f off the containers' rate", n, average, average - expected));
    end
    reg_read(DESKEW_EVENTS, events);
    reg_read(REACQUIRE_COUNT, count);
    if (events[19:0] != 0 || count[15:0] != 0)
      fail($sformatf("DESKEW_EVENTS %h and %0d re-acquires with no marker moving", events, count[15:0]));
    check_running(4'hF);
  endtask

  // STEADY GROUP
  // Each member's odu_rx cadence is the carry of a nominal NCO of the bench, started at a phase of
  // its own at least 1/8 of a slot from the others. The loopback delays put the markers up to about
  // 120 blocks apart. With no marker moving, the group must run through 20 marker periods at a
  // window of 0.
  task automatic test_steady_window_zero();
    bit [31:0] events;
    bit [31:0] count;
    bit [31:0] data;
    bit [3:0] left;
    int first;
    realtime start;
    own_cadences();
    window = 0;
    power_up(0);
    program_group(4'hF);
    wait_stable(4'hF, 30000.0);
    check_running(4'hF);
    quiet = 1;
    reg_write(DESKEW_EVENTS, 32'hF_FFFF);
    reg_write(REACQUIRE_COUNT, 0);

    // 20 marker periods
    first = latest_group;
    left = 0;
    start = $realtime;
    while ($realtime - start < 20.0 * real'(spacing) * member_period(0))
      for (int n = 0; n < MEMBERS; n++) begin
        reg_read(member_base(n) + STATUS, data);
        if (data[9:8] != 2 && !left[n]) begin
          left[n] = 1;
          fail($sformatf("member %0d STATUS %h: left RUN at window 0 with no marker moved", n, data));
        end
      end
    reg_read(DESKEW_EVENTS, events);
    reg_read(REACQUIRE_COUNT, count);
    note($sformatf("%0d marker groups left the client ports, DESKEW_EVENTS %h, REACQUIRE_COUNT %0d",
                   latest_group - first, events, count[15:0]));
    if (events[19:0] != 0 || count[15:0] != 0)
      fail($sformatf("DESKEW_EVENTS %h and %0d re-acquires in 20 marker periods at window 0 with no marker moved",
                     events, count[15:0]));
    for (int n = 0; n < MEMBERS; n++)
      check_member_events(n, 0, 32'h3F);
    check_running(4'hF);
  endtask

  // THREE MEMBERS
  // The three-member block keeps the ports of member 3, with its outputs at 0 and its inputs
  // ignored. Member 3's odu_rx carries member 0's containers, so that a block that read them would
  // show it. The members run on clean containers at cadences of their own, and with no marker
  // moving the group must hold through 12 marker periods at the reset window.
  task automatic test_three_members();
    bit [31:0] events;
    bit [31:0] count;
    bit [31:0] data;
    bit [3:0] mask;
    bit [3:0] left;
    int first;
    int errors;
    longint checked;
    realtime start;
    real run_ns;
    if (DUT_MEMBERS != 3) begin
      fail($sformatf("test three_members needs the bench built for the three-member block, not DUT_MEMBERS %0d",
                     DUT_MEMBERS));
      return;
    end
    mask = 4'((1 << DUT_MEMBERS) - 1);
    spread_cadence_phases(DUT_MEMBERS);
    for (int n = 0; n < MEMBERS; n++) begin
      loop_own_cadence[n] = n < DUT_MEMBERS;
      loop_delay[n] = random_range(0, 80);
      marker_bit[n] = random_range(0, 127);
      byte_offset[n] = random_range(0, 15);
    end
    note($sformatf("cadence phases %0.3f %0.3f %0.3f, loopback delays %0d %0d %0d cycles",
                   real'(loop_phase[0]) / real'(NCO_ONE), real'(loop_phase[1]) / real'(NCO_ONE),
                   real'(loop_phase[2]) / real'(NCO_ONE), loop_delay[0], loop_delay[1], loop_delay[2]));
    window = 8;
    spare_copy = 1;
    power_up(0);
    expect_reg(ID, 32'hFFFF_FFFF, ID_VALUE, "ID of the three-member block");
    program_group(mask);
    expect_reg(member_base(3) + TX_OH0, 32'hFFFF_FFFF, 0, "member 3 TX_OH0 after a write, unmapped at three members");
    errors = error_count;
    wait_stable(mask, 30000.0);
    if (error_count > errors) begin
      reg_read(DESKEW_EVENTS, events);
      reg_read(REACQUIRE_COUNT, count);
      fail($sformatf("three members with no marker moved never ran 3 us without a re-acquire: DESKEW_EVENTS %h, REACQUIRE_COUNT %0d",
                     events, count[15:0]));
      return;
    end
    check_running(mask);
    expect_reg(member_base(3) + STATUS, 32'hFFFF_FFFF, 0, "member 3 STATUS, unmapped at three members");
    quiet = 1;
    reg_write(DESKEW_EVENTS, 32'hF_FFFF);
    reg_write(REACQUIRE_COUNT, 0);

    // 12 marker periods
    first = latest_group;
    checked = spare_cycles;
    left = 0;
    run_ns = 12.0 * real'(spacing) * member_period(0);
    fork
      expect_rates(run_ns, mask);
      begin
        start = $realtime;
        while ($realtime - start < run_ns)
          for (int n = 0; n < DUT_MEMBERS; n++) begin
            reg_read(member_base(n) + STATUS, data);
            if (data[9:8] != 2 && !left[n]) begin
              left[n] = 1;
              fail($sformatf("member %0d STATUS %h: left RUN with no marker moved", n, data));
            end
          end
      end
    join
    reg_read(DESKEW_EVENTS, events);
    reg_read(REACQUIRE_COUNT, count);
    note($sformatf("%0d marker groups left the client ports, DESKEW_EVENTS %h, REACQUIRE_COUNT %0d, member 3 ports watched for %0d cycles",
                   latest_group - first, events, count[15:0], spare_cycles - checked));
    if (events[19:0] != 0 || count[15:0] != 0)
      fail($sformatf("DESKEW_EVENTS %h and %0d re-acquires in 12 marker periods of three members with no marker moved",
                     events, count[15:0]));
    for (int n = 0; n < DUT_MEMBERS; n++)
      check_member_events(n, 0, 32'h3F);
    check_running(mask);
  endtask

  // FILL WATERMARK
  // The watermark of every cycle cannot be seen at the ports, so each read is held to what the
  // bench knows since the last clear: FIFO_FILL reads taken in RUN, the fill at which FILL ends,
  // the overflow and underrun fills, and that a field never moves back without a clear. The read
  // side's fill moves by one word a core cycle at most, because member words arrive more slowly
  // than core cycles, so an overflow is seen at a fill of exactly 56 and an underrun at 0.
  task automatic watermark_restart(input int n, input bit idle);
    watermark_fill_low[n] = 1000;
    watermark_fill_high[n] = -1;
    watermark_last[n] = WATERMARK_RESET;
    watermark_idle[n] = idle;
    watermark_ran[n] = 0;
    watermark_entered[n] = idle;
    watermark_steady[n] = 0;
    watermark_overflowed[n] = 0;
    watermark_underran[n] = 0;
  endtask

  task automatic check_watermark(input int n, input bit [31:0] value, input string what);
    int lowest;
    int highest;
    int last_lowest;
    int last_highest;
    string name;
    name = $sformatf("member %0d FIFO_WATERMARK %h %s", n, value, what);
    lowest = int'(value[6:0]);
    highest = int'(value[22:16]);
    last_lowest = int'(watermark_last[n][6:0]);
    last_highest = int'(watermark_last[n][22:16]);
    if ((value & ~32'h007F_007F) != 0)
      fail($sformatf("%s: bits outside the fields set", name));
    if (watermark_idle[n] && value != WATERMARK_RESET)
      fail($sformatf("%s: FIFO kept out of RUN since the last clear or reset, expected %h", name, WATERMARK_RESET));
    if (lowest > last_lowest || highest < last_highest)
      fail($sformatf("%s: moved back from %h with no clear", name, watermark_last[n]));
    if (value == WATERMARK_RESET) begin
      if (watermark_ran[n])
        fail($sformatf("%s: reset value after a RUN cycle since the clear", name));
    end else begin
      if (lowest > highest || highest > OVERFLOW_FILL)
        fail($sformatf("%s: lowest %0d, highest %0d", name, lowest, highest));
      if (lowest > watermark_fill_low[n] || highest < watermark_fill_high[n])
        fail($sformatf("%s: FIFO_FILL read %0d to %0d in RUN since the clear", name,
                       watermark_fill_low[n], watermark_fill_high[n]));
      if (watermark_entered[n] && (highest < RUN_FILL || lowest > RUN_FILL + 1))
        fail($sformatf("%s: RUN began from FILL since the clear, so the fields must include a fill of %0d or %0d",
                       name, RUN_FILL, RUN_FILL + 1));
      if (watermark_steady[n] && (lowest < 8 || highest >= OVERFLOW_FILL))
        fail($sformatf("%s: settled traffic since the clear, expected fills of 8 to 55", name));
      if (watermark_overflowed[n] && highest != OVERFLOW_FILL)
        fail($sformatf("%s: overflow since the clear, expected highest %0d", name, OVERFLOW_FILL));
      if (watermark_underran[n] && lowest != 0)
        fail($sformatf("%s: underrun since the clear, expected lowest 0", name));
    end
    watermark_last[n] = value;
  endtask

  task automatic read_watermark(input int n, input string what, output bit [31:0] value);
    reg_read(member_base(n) + FIFO_WATERMARK, value);
    check_watermark(n, value, what);
  endtask

  task automatic clear_watermark(input int n, input bit idle);
    reg_write(member_base(n) + FIFO_WATERMARK, 32'(random64()));
    watermark_restart(n, idle);
  endtask

  // FIFO_FILL and FIFO_WATERMARK of the members in mask, read in turn for ns. Each FIFO must stay
  // in RUN, which STATUS at the start and no FIFO event at the end confirm, so every fill read
  // counts. With clear, each watermark is cleared once its FIFO is seen in RUN, which makes the
  // clear meet an update, and the traffic is taken as settled from then on.
  task automatic watermark_window(input bit [3:0] mask, input real ns, input bit clear);
    bit [31:0] data;
    realtime start;
    for (int n = 0; n < MEMBERS; n++)
      if (mask[n])
        reg_write(member_base(n) + EVENTS, 32'h18);
    for (int n = 0; n < MEMBERS; n++) begin
      if (!mask[n])
        continue;
      reg_read(member_base(n) + STATUS, data);
      if (data[5:4] != 2)
        fail($sformatf("member %0d STATUS %h at the start of a watermark window, expected the FIFO in RUN", n, data));
      if (clear) begin
        clear_watermark(n, 0);
        watermark_steady[n] = 1;
      end
      watermark_ran[n] = 1;
    end
    start = $realtime;
    while ($realtime - start < ns) begin
      for (int n = 0; n < MEMBERS; n++) begin
        if (!mask[n])
          continue;
        reg_read(member_base(n) + FIFO_FILL, data);
        if (int'(data[6:0]) < watermark_fill_low[n])
          watermark_fill_low[n] = int'(data[6:0]);
        if (int'(data[6:0]) > watermark_fill_high[n])
          watermark_fill_high[n] = int'(data[6:0]);
        read_watermark(n, "in RUN", data);
      end
    end
    for (int n = 0; n < MEMBERS; n++) begin
      if (!mask[n])
        continue;
      reg_read(member_base(n) + EVENTS, data);
      if (data[4:3] != 0)
        fail($sformatf("member %0d EVENTS %h: FIFO left RUN during a watermark window", n, data));
      reg_read(member_base(n) + STATUS, data);
      if (data[5:4] != 2)
        fail($sformatf("member %0d STATUS %h at the end of a watermark window, expected the FIFO in RUN", n, data));
      note($sformatf("member %0d FIFO_FILL read %0d to %0d, FIFO_WATERMARK %h", n, watermark_fill_low[n],
                     watermark_fill_high[n], watermark_last[n]));
    end
  endtask

  // Poll member n's STATUS until its FIFO reads state.
  task automatic wait_fifo_state(input int n, input int state, input real timeout_ns);
    wait_status(n, 32'h30, 32'(state) << 4, timeout_ns);
  endtask

  // Outside RUN the watermark holds, so two reads some time apart must agree.
  task automatic expect_watermark_held(input int n, input string what);
    bit [31:0] first;
    bit [31:0] second;
    read_watermark(n, what, first);
    #(real'(random_range(100, 300)));
    read_watermark(n, what, second);
    if (second != first)
      fail($sformatf("member %0d FIFO_WATERMARK moved from %h to %h outside RUN (%s)", n, first, second, what));
  endtask

  // A clear while the FIFO is kept out of RUN must give the reset value.
  task automatic clear_watermark_idle(input int n, input string what);
    bit [31:0] data;
    clear_watermark(n, 1);
    read_watermark(n, what, data);
  endtask

  // Starts just after a core reset, at power-up or in traffic, and puts member 3 in reset at once,
  // so that its FIFO has not run since the reset.
  task automatic watermark_sequence();
    bit [31:0] data;
    realtime start;
    real step_from;
    for (int n = 0; n < MEMBERS; n++)
      watermark_restart(n, 0);

    // member 3 held in reset since the core reset: reset value, and a clear with every data bit set
    mrx_rst_n[3] = 0;
    src_quiet[3] = 0;
    check_lenient[3] = 1;
    watermark_restart(3, 1);
    read_watermark(3, "after a core reset with the member in reset", data);
    reg_write(member_base(3) + FIFO_WATERMARK, 32'hFFFF_FFFF);
    read_watermark(3, "after a write of all ones", data);
    program_group(4'hF);
    @(negedge reg_clk);
    mrx_rst_n[3] = 1;
    src_floor[3] = gen_words[3] - 1;
    src_gap[3] = 1;
    reg_access(0, member_base(3) + FIFO_WATERMARK, 0, data, 1);
    check_watermark(3, data, "in the first cycle after the member reset");
    watermark_idle[3] = 0;
    for (int n = 0; n < MEMBERS; n++)
      wait_fifo_state(n, 2, 5000.0);
    read_watermark(3, "after the FIFO entered RUN", data);
    wait_stable(4'hF, 30000.0, 1000.0);
    src_quiet[3] = 1;
    check_lenient[3] = 0;

    // settled traffic, each watermark cleared in a RUN cycle
    watermark_window(4'hF, 1500.0, 1);

    // every member clock stopped together, which keeps the skew between the members: each FIFO
    // underruns at a fill of 0 and then holds in FILL
    quiet = 0;
    for (int n = 0; n < MEMBERS; n++) begin
      src_quiet[n] = 0;
      check_lenient[n] = 1;
      member_clock_on[n] = 0;
    end
    for (int n = 0; n < MEMBERS; n++) begin
      wait_fifo_state(n, 1, 2000.0);
      watermark_steady[n] = 0;
      watermark_underran[n] = 1;
      reg_read(member_base(n) + EVENTS, data);
      if (data[4:3] != 2'b01)
        fail($sformatf("member %0d EVENTS %h with the member clocks stopped, expected an underrun alone", n, data));
      expect_watermark_held(n, "in FILL after an underrun");
      if (watermark_last[n][22:16] >= OVERFLOW_FILL)
        fail($sformatf("member %0d FIFO_WATERMARK %h: highest %0d with no overflow", n, watermark_last[n], OVERFLOW_FILL));
      clear_watermark_idle(n, "cleared in FILL");
    end
    for (int n = 0; n < MEMBERS; n++)
      expect_watermark_held(n, "in FILL after a clear");
    for (int n = 0; n < MEMBERS; n++) begin
      member_clock_on[n] = 1;
      watermark_idle[n] = 0;
    end
    for (int n = 0; n < MEMBERS; n++)
      wait_fifo_state(n, 2, 5000.0);
    watermark_window(4'hF, 800.0, 0);

    // member 1 at +10,000 ppm with the loop gains at 0: the FIFO overflows at a fill of 56
    check_disabled[1] = 1;
    check_grace[1] = cycle + 200;
    reg_write(MEMBER_ENABLE, 32'hD);
    reg_write(member_base(1) + SRC_GAINS, 32'h0);
    src_quiet[1] = 0;
    src_skip_allowed[1] = 1;
    common_start[1] = 0;
    watermark_steady[1] = 0;
    step_from = member_ppm[1];
    member_ppm[1] = 10000.0;
    member_retime[1] = 1;
    start = $realtime;
    do
      reg_read(member_base(1) + EVENTS, data);
    while (!data[4] && $realtime - start < 20000.0);
    note($sformatf("member 1 FIFO overflowed %0.0f ns after a 10,000 ppm step", $realtime - start));
    if (!data[4])
      fail("member 1 FIFO never overflowed with its clock 10,000 ppm fast");
    watermark_overflowed[1] = 1;
    read_watermark(1, "after an overflow", data);
    member_ppm[1] = step_from;
    member_retime[1] = 1;
    reg_write(member_base(1) + SRC_GAINS, GAINS_RESET);
    wait_fifo_state(1, 2, 5000.0);
    watermark_window(4'h2, 600.0, 0);

    // member 0 reset in traffic: its watermark holds in FLUSH, and no other member's moves back
    watermark_window(4'h1, 600.0, 1);
    src_quiet[0] = 0;
    check_lenient[0] = 1;
    #(real'(random_range(0, 999)) * 0.001);
    mrx_rst_n[0] = 0;
    wait_fifo_state(0, 0, 2000.0);
    watermark_steady[0] = 0;
    expect_watermark_held(0, "in FLUSH during a member reset");
    clear_watermark_idle(0, "cleared during a member reset");
    for (int n = 1; n < MEMBERS; n++)
      read_watermark(n, "after another member's reset and clear", data);

    // register port reset alone, then an access in its first cycle
    reg_reset_alone(8);
    reg_access(0, member_base(0) + FIFO_WATERMARK, 0, data, 1);
    check_watermark(0, data, "in the first cycle after a register port reset");
    #(real'(random_range(100, 300)));
    @(negedge reg_clk);
    mrx_rst_n[0] = 1;
    src_floor[0] = gen_words[0] - 1;
    src_gap[0] = 1;
    reg_access(0, member_base(0) + FIFO_WATERMARK, 0, data, 1);
    check_watermark(0, data, "in the first cycle after the member reset");
    watermark_idle[0] = 0;
    wait_fifo_state(0, 2, 5000.0);
    watermark_window(4'hF, 1000.0, 0);

    // a clear in RUN after the overflow must drop it
    watermark_window(4'h2, 600.0, 1);

    // core reset alone in traffic: every watermark returns to its reset value
    check_disabled[1] = 0;
    check_state[1] = WAIT;
    src_skip_allowed[1] = 0;
    for (int n = 0; n < MEMBERS; n++) begin
      src_quiet[n] = 1;
      check_lenient[n] = 0;
    end
    core_reset_alone(32);
    for (int n = 0; n < MEMBERS; n++)
      watermark_restart(n, 0);
    watermark_entered = '{1, 1, 1, 1};
    fork
      begin
        reg_access(0, member_base(2) + FIFO_WATERMARK, 0, data, 1);
        if (data != WATERMARK_RESET)
          fail($sformatf("member 2 FIFO_WATERMARK %h in the first access after a core reset, expected %h",
                         data, WATERMARK_RESET));
        check_watermark(2, data, "in the first access after a core reset");
      end
      begin
        @(negedge core_clk);
        rearm_core();
      end
    join
    for (int n = 0; n < MEMBERS; n++)
      read_watermark(n, "after a core reset", data);
    program_group(4'hF);
    wait_stable(4'hF, 30000.0);
    quiet = 1;
    check_running(4'hF);
    watermark_window(4'hF, 1500.0, 0);
    watermark_window(4'hF, 1000.0, 1);
  endtask

  task automatic test_watermark();
    loop_delay = '{15, 55, 95, 135};
    marker_bit = '{9, 44, 101, 70};
    power_up(0);
    watermark_sequence();
  endtask

  // Member 3 enters reset with the core reset, so the sequence starts as it does from power-up. The
  // loop delays change while the core is in reset, because the rearm empties the loopback and no
  // word then sees two delays. The member streams keep their rate, spacing and marker positions.
  task automatic watermark_after_traffic();
    quiet = 0;
    src_quiet[3] = 0;
    check_lenient[3] = 1;
    mrx_rst_n[3] = 0;
    core_reset_alone(32);
    loop_delay = '{15, 55, 95, 135};
    @(negedge core_clk);
    rearm_core();
    watermark_sequence();
  endtask

  // MAIN
  initial begin
    real limit_ns;
    longint seed;
    init_bench();
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.941176;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    prng_state = 64'h2545F4914F6CDD1D ^ (64'(seed) * 64'h9E3779B97F4A7C15);
    limit_ns = 400000.0;
    $display("NOTE test %s, core period %0.4f ns, seed %0d", test_name, core_period, seed);
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, limit_ns));
        finish_bench();
      end
    join_none
    case (test_name)
      "workload": test_workload();
      "ppm_plus": test_ppm_plus();
      // the bench holds twelve runs, so the watermark sequence shares this one
      "ppm_minus": begin
        test_ppm_minus();
        watermark_after_traffic();
      end
      "split_ppm": test_split_ppm();
      "reset_each": test_reset_each();
      "reset_all": test_reset_all();
      "member_reset": test_member_reset();
      "line_faults": test_line_faults();
      "join": test_join();
      "join_window": test_join_window();
      "registers": test_registers();
      "lockstep": test_lockstep();
      "line_cut": test_line_cut();
      "delay_step_after_release": test_delay_step_after_release();
      "reacquire_keeps_targets": test_reacquire_keeps_targets();
      "whole_window_step": test_whole_window_step();
      "container_stop": test_container_stop();
      "late_member_clock": test_late_member_clock();
      "read_at_core_reset": test_read_at_core_reset();
      "sink_frequency_bound": test_sink_frequency_bound();
      "latest_member_delay": test_latest_member_delay();
      "steady_window_zero": test_steady_window_zero();
      "steady_targets": test_steady_targets();
      "three_members": test_three_members();
      "watermark": test_watermark();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    #(200.0);
    finish_bench();
  end

endmodule
