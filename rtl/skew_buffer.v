// Skew buffer of one member, holding its stream at the alignment marker until the group is released.
module skew_buffer (
  input          clk,
  input          rst,
  input          test_mode,
  input          word_valid,
  input  [127:0] word_data,
  input          word_mark,
  input  [6:0]   word_mark_bit,
  input          slot_valid,
  input  [7:0]   slot_column,
  input  [1:0]   dk_mode,
  input          word_enable,
  input          group_sample,
  input          group_apply,
  input  [17:0]  change_floor,
  input          join_start,
  output         start_run,
  output         running,
  output         held,
  output         ctx_valid,
  output [127:0] ctx_data,
  output         marker_exit,
  output         marker_next,
  output         deskew_error,
  output         overflow,
  output         underrun,
  output [8:0]   behind,
  output         marker_write,
  output [17:0]  skew_change,
  output         change_valid,
  output [9:0]   fill,
  output [9:0]   fill_target,
  output         target_set,
  output [16:0]  target_fine
);

  localparam [1:0] MODE_SEEK = 2'd1;
  localparam [1:0] MODE_RUN  = 2'd2;

  // Lane 0 marker fields that are compared, with BIP3 and BIP7 masked out
  localparam [65:0] MARKER_PATTERN = {8'h00, 8'hDE, 8'h97, 8'h3E, 8'h00, 8'h21, 8'h68, 8'hC1, 2'b01};
  localparam [65:0] MARKER_MASK    = {8'h00, 8'hFF, 8'hFF, 8'hFF, 8'h00, 8'hFF, 8'hFF, 8'hFF, 2'b11};

  // MODE
  reg held_state;
  reg running_state;

  wire mode_seek = (dk_mode == MODE_SEEK);
  wire mode_run  = (dk_mode == MODE_RUN);
  wire keep_run  = mode_run & running_state;
  wire flush     = ~(mode_seek | start_run | keep_run);

  // A member is only ever held while seeking, so held_state here means the release cycle. A joiner
  // starts while it still seeks, in the cycle that deskew control names, and takes its marker
  // word in that cycle.
  assign start_run = mode_run & held_state;

  wire join_now  = join_start & mode_seek & held_state;
  wire begin_run = start_run | join_now;

  // WRITE SIDE
  reg  [9:0]   write_pointer;                 // index of the next word
  reg  [127:0] even_word;
  reg  [127:0] odd_word;
  reg          write_pending;
  reg  [8:0]   write_row;
  reg  [8:0]   rows_written;

  wire accept    = word_valid & ~flush;
  wire even_load = accept & ~write_pointer[0];
  wire odd_load  = accept & write_pointer[0];
  wire even_clock;
  wire odd_clock;

  clock_gate even_gate (
    .clk         (clk),
    .enable      (even_load | rst),
    .test_enable (test_mode),
    .gated_clk   (even_clock)
  );

  clock_gate odd_gate (
    .clk         (clk),
    .enable      (odd_load | rst),
    .test_enable (test_mode),
    .gated_clk   (odd_clock)
  );

  always @(posedge even_clock) begin
    if (rst)
      even_word <= 128'd0;
    else
      even_word <= word_data;
  end

  always @(posedge odd_clock) begin
    if (rst)
      odd_word <= 128'd0;
    else
      odd_word <= word_data;
  end

  // A completed row is written on the next cycle, which then carries no read
  always @(posedge clk) begin
    if (rst | flush) begin
      write_pointer <= 10'd0;
      write_pending <= 1'b0;
      write_row     <= 9'd0;
      rows_written  <= 9'd0;
    end else begin
      write_pointer <= write_pointer + {9'd0, accept};
      write_pending <= odd_load;
      rows_written  <= rows_written + {8'd0, write_pending};
      if (odd_load)
        write_row <= write_pointer[9:1];
    end
  end

  // MARKER RECORD
  reg  [7:0]   record_offset;                 // first marker bit within its row
  reg  [8:0]   record_row;
  reg  [9:0]   record_word;
  reg          record_valid;
  reg          check_pending;
  reg          exit_pending;
  reg          pattern_load;
  reg  [10:0]  behind_count;
  reg  [255:0] marker_pattern;
  reg  [255:0] marker_mask;

  wire record_make = accept & word_mark & ~held_state;

  wire [255:0] pattern_shifted = {190'd0, MARKER_PATTERN} << record_offset;
  wire [255:0] mask_shifted    = {190'd0, MARKER_MASK} << record_offset;
  wire         pattern_clock;
  wire         mask_clock;

  clock_gate pattern_gate (
    .clk         (clk),
    .enable      (pattern_load | rst),
    .test_enable (test_mode),
    .gated_clk   (pattern_clock)
  );

  clock_gate mask_gate (
    .clk         (clk),
    .enable      (pattern_load | rst),
    .test_enable (test_mode),
    .gated_clk   (mask_clock)
  );

  // Pattern and mask follow the record by one cycle, while the row is still being written
  always @(posedge pattern_clock) begin
    if (rst)
      marker_pattern <= 256'd0;
    else
      marker_pattern <= pattern_shifted;
  end

  always @(posedge mask_clock) begin
    if (rst)
      marker_mask <= 256'd0;
    else
      marker_mask <= mask_shifted;
  end

  // READ LOOP
  reg  [8:0]   read_row;                      // next row to read
  reg          read_fetch;
  reg          read_target;
  reg          seek_check;
  reg          run_check;
  reg  [3:0]   word_ready;
  reg  [1:0]   head;
  reg          tail;
  reg  [255:0] row0;
  reg  [255:0] row1;
  wire [255:0] read_data;

  wire [255:0] mismatch   = (read_data ^ marker_pattern) & marker_mask;
  wire         match      = ~|mismatch;
  wire         match_hold = seek_check & mode_seek & match;
  wire         stop       = match_hold & ~write_pending;

  wire         available  = (rows_written != read_row);
  wire         row_marker = (read_row == record_row);
  wire         run_take   = word_enable & running_state & word_ready[head];
  wire         consume    = run_take | (join_now & word_ready[head]);
  wire [1:0]   tail_words = tail ? word_ready[3:2] : word_ready[1:0];
  wire         last_taken = (tail_words == 2'b10) & consume & (head == {tail, 1'b1});
  wire         tail_free  = (tail_words == 2'b00) | last_taken;
  wire         fetch      = ~write_pending & keep_run & tail_free & available;
  wire         probe_row  = ~write_pending & mode_seek & ~held_state & available;
  wire         probe_mark = ~write_pending & mode_seek & held_state;
  wire         read_now   = fetch | probe_row | probe_mark | stop;

  // A held member reads the row after its marker row once into row1 (prefetched), and from then on
  // reads the row after that in every free cycle. A joiner takes its marker word in the cycle
  // that it starts, and keeps that read if it frees row0 (join_fetch), so its reader is as far
  // ahead as a released member's when its next words are due. A prefetched member compares its
  // marker row no more: the overflow still covers a write onto it.
  reg          prefetched;
  wire [8:0]   hold_rows  = rows_written - record_row;
  wire         prefetch   = probe_mark & ~prefetched & (hold_rows > 9'd1);
  wire         join_fetch = probe_mark & join_now & tail_free & (hold_rows > (prefetched ? 9'd2 : 9'd1));

  // A matching marker row is read again on the next cycle, so the reader stays on it.
  // Read data reaches the next address through the compare in one cycle, with no multicycle exception.
  wire [1:0]   held_step    = prefetched ? 2'd2 : {1'b0, prefetch};
  wire [8:0]   held_row     = record_row + {7'd0, held_step};
  wire [7:0]   seek_address = held_state ? held_row[7:0] : read_row[7:0];
  wire [7:0]   base_address = write_pending ? write_row[7:0] : seek_address;
  wire [7:0]   address      = (stop & ~held_state) ? record_row[7:0] : base_address;
  wire         chip_enable  = write_pending | read_now;

  sram_sp_256x256 memory (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_pending),
    .address      (address),
    .write_data   ({odd_word, even_word}),
    .read_data    (read_data)
  );

  // The row pointer is not wound back after a match, because rows passed while held are never sent
  always @(posedge clk) begin
    if (rst | flush) begin
      read_row    <= 9'd0;
      read_fetch  <= 1'b0;
      read_target <= 1'b0;
      seek_check  <= 1'b0;
      run_check   <= 1'b0;
    end else if (begin_run) begin
      read_row    <= record_row + 9'd1 + {8'd0, prefetched} + {8'd0, join_fetch};
      read_fetch  <= join_fetch;
      seek_check  <= 1'b0;
      run_check   <= 1'b0;
      if (join_fetch)
        read_target <= tail;
    end else begin
      read_fetch  <= fetch | prefetch;
      seek_check  <= check_pending & ~prefetch & ~prefetched & (stop | probe_mark | (probe_row & row_marker));
      run_check   <= fetch & check_pending & row_marker;
      if (fetch | prefetch)
        read_target <= tail;
      if (fetch | probe_row)
        read_row <= read_row + 9'd1;
    end
  end

  always @(posedge clk) begin
    if (rst | flush | begin_run)
      prefetched <= 1'b0;
    else if (prefetch)
      prefetched <= 1'b1;
  end

  // ROW REGISTERS
  wire seek_capture = seek_check & ~held_state;
  wire row0_load    = (read_fetch & ~read_target) | seek_capture;
  wire row1_load    = read_fetch & read_target;
  wire row0_clock;
  wire row1_clock;

  clock_gate row0_gate (
    .clk         (clk),
    .enable      (row0_load | rst),
    .test_enable (test_mode),
    .gated_clk   (row0_clock)
  );

  clock_gate row1_gate (
    .clk         (clk),
    .enable      (row1_load | rst),
    .test_enable (test_mode),
    .gated_clk   (row1_clock)
  );

  always @(posedge row0_clock) begin
    if (rst)
      row0 <= 256'd0;
    else
      row0 <= read_data;
  end

  always @(posedge row1_clock) begin
    if (rst)
      row1 <= 256'd0;
    else
      row1 <= read_data;
  end

  // Word order through the rows: row0 low, row0 high, row1 low, row1 high
  wire [3:0] consumed = {3'd0, consume} << head;
  wire [3:0] captured = read_fetch ? (read_target ? 4'b1100 : 4'b0011) : 4'b0000;

  always @(posedge clk) begin
    if (rst | flush) begin
      word_ready <= 4'd0;
      head       <= 2'd0;
      tail       <= 1'b0;
    end else if (seek_capture & mode_seek) begin
      word_ready <= {2'b00, 1'b1, ~record_offset[7]};
      head       <= {1'b0, record_offset[7]};
      tail       <= 1'b1;
    end else begin
      word_ready <= (word_ready & ~consumed) | captured;
      head       <= head + {1'b0, consume};
      tail       <= tail ^ (fetch | prefetch | join_fetch);
    end
  end

  // RECORD AND STATE
  reg [9:0] out_pointer;                      // index of the next word to leave

  wire      marker_take = consume & exit_pending & (out_pointer == record_word);

  always @(posedge clk) begin
    if (rst | flush) begin
      record_offset <= 8'd0;
      record_row    <= 9'd0;
      record_word   <= 10'd0;
      record_valid  <= 1'b0;
      check_pending <= 1'b0;
      exit_pending  <= 1'b0;
      pattern_load  <= 1'b0;
      behind_count  <= 11'd0;
    end else begin
      pattern_load <= record_make;
      if (record_make) begin
        record_offset <= {write_pointer[0], word_mark_bit};
        record_row    <= write_pointer[9:1];
        record_word   <= write_pointer;
        record_valid  <= 1'b1;
        check_pending <= 1'b1;
        exit_pending  <= 1'b1;
        behind_count  <= 11'd0;
      end else begin
        if (begin_run | (seek_check & mode_seek & ~match) | run_check)
          check_pending <= 1'b0;
        if (consume & (out_pointer == record_word))
          exit_pending <= 1'b0;
        if (record_valid & accept & (behind_count != 11'd2047))
          behind_count <= behind_count + 11'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst | flush) begin
      held_state    <= 1'b0;
      running_state <= 1'b0;
    end else begin
      held_state    <= mode_seek & ~join_now & (seek_check ? match : held_state);
      running_state <= begin_run | keep_run;
    end
  end

  // SMOOTHED COUNTS
  // A member word count steps by a word at each member word and not at the overhead column's
  // slot. Adding (238 - column) / 239 of a word for the last slot seen gives a count that grows
  // by 238/239 of a word at every container slot, so the overhead column no longer shows as a
  // missing word. Counts are then averaged over 512 cycles, which leaves the phase of the
  // container cadence within a few 1/128 words, and the fill target over 4,096 cycles, since
  // the sink loops settle every reader where the mean fill meets its target.
  localparam [11:0] BEHIND_LAST = 12'd511;
  localparam [11:0] TARGET_LAST = 12'd4095;
  localparam [6:0]  SLOT_MEAN   = 7'd63;      // mean of the slot fraction, 1/128 words

  reg  [9:0]  fill_count;
  reg  [6:0]  slot_fraction;                  // 1/128 words
  reg  [6:0]  slot_fraction_last;             // the fraction that goes with fill_count
  wire [7:0]  columns_left    = (slot_column > 8'd238) ? 8'd0 : (8'd238 - slot_column);
  wire [15:0] fraction_scaled = {columns_left, 7'd0} + {5'd0, columns_left, 3'd0} + {8'd0, columns_left};

  always @(posedge clk) begin
    if (rst) begin
      slot_fraction      <= 7'd0;
      slot_fraction_last <= 7'd0;
    end else begin
      if (slot_valid)
        slot_fraction <= fraction_scaled[14:8];
      slot_fraction_last <= slot_fraction;
    end
  end

  // RELEASE CYCLE
  // The measures and the target take the release or join a cycle late, since a join is decided
  // late in its cycle from another member's client NCO.
  reg         release_take;                   // a released member's marker word is still in the buffer
  reg         release_seen;
  reg         release_late;
  reg  [9:0]  release_fill_now;
  reg  [6:0]  release_bit_now;

  always @(posedge clk) begin
    if (rst | flush) begin
      release_seen     <= 1'b0;
      release_late     <= 1'b0;
      release_fill_now <= 10'd0;
      release_bit_now  <= 7'd0;
    end else begin
      release_seen     <= begin_run | (release_take & marker_take);
      release_late     <= join_now | (release_take & marker_take);
      release_fill_now <= write_pointer - out_pointer;
      release_bit_now  <= record_offset[6:0];
    end
  end

  // MEASURES
  // The release measures start when the marker word is read out, for a released member as for
  // a joiner. They average the fill over 512 cycles, which the changes of later groups are taken
  // against, and over 4,096 cycles, which becomes the fill target. A group measure starts at the
  // group sample and averages how far the writes are behind the group's marker. The changes thus
  // hold the fill that each member's reader has taken since its release, averaged, and not the
  // reader's cadence in its release cycle, which differs between a released member and a later
  // joiner. Each sum is kept as a low part with its carry and a high part, which takes the carry
  // a cycle later and the last one in a fold cycle after the last sample.
  reg         behind_active;
  reg         behind_release;
  reg         behind_broken;
  reg  [11:0] behind_step;
  reg  [17:0] behind_low;
  reg         behind_carry;
  reg  [8:0]  behind_high;
  reg         behind_fold;
  reg         behind_done;
  reg         fill_active;
  reg  [11:0] fill_step;
  reg  [16:0] fill_low;
  reg         fill_carry;
  reg  [11:0] fill_high;
  reg         fill_fold;
  reg         fill_done;

  wire        release_start  = release_late;
  wire        group_start    = group_sample & ~(behind_active & behind_release);
  wire        behind_start   = release_start | group_start;
  wire [16:0] fill_smooth    = {fill_count, slot_fraction_last};
  wire [17:0] behind_smooth  = {behind_count, slot_fraction};
  wire        behind_fill    = behind_start ? release_start : behind_release;
  wire [17:0] behind_sample  = behind_fill ? {1'b0, fill_smooth} : behind_smooth;
  wire        behind_last    = behind_active & (behind_step == BEHIND_LAST);
  wire        fill_last      = fill_active & (fill_step == TARGET_LAST);
  wire [18:0] behind_total   = {1'b0, behind_low} + {1'b0, behind_sample};
  wire [17:0] fill_total     = {1'b0, fill_low} + {1'b0, fill_smooth};
  wire [17:0] behind_mean    = {behind_high, behind_low[17:9]};
  wire [16:0] fill_mean      = {fill_high, fill_low[16:12]};

  always @(posedge clk) begin
    if (rst | flush) begin
      behind_active  <= 1'b0;
      behind_release <= 1'b0;
      behind_broken  <= 1'b0;
      behind_step    <= 12'd0;
      behind_low     <= 18'd0;
      behind_carry   <= 1'b0;
      behind_high    <= 9'd0;
      behind_fold    <= 1'b0;
      behind_done    <= 1'b0;
    end else begin
      behind_fold <= behind_last & ~behind_start;
      behind_done <= behind_fold & ~behind_start;
      if (behind_start) begin
        behind_active  <= 1'b1;
        behind_release <= release_start;
        behind_broken  <= 1'b0;
        behind_step    <= 12'd1;
        behind_low     <= behind_sample;
        behind_carry   <= 1'b0;
        behind_high    <= 9'd0;
      end else begin
        if (behind_active) begin
          behind_active <= ~behind_last;
          behind_broken <= behind_broken | record_make;
          behind_step   <= behind_step + 12'd1;
          behind_low    <= behind_total[17:0];
          behind_carry  <= behind_total[18];
        end else begin
          behind_carry  <= 1'b0;
        end
        behind_high <= behind_high + {8'd0, behind_carry};
      end
    end
  end

  always @(posedge clk) begin
    if (rst | flush) begin
      fill_active <= 1'b0;
      fill_step   <= 12'd0;
      fill_low    <= 17'd0;
      fill_carry  <= 1'b0;
      fill_high   <= 12'd0;
      fill_fold   <= 1'b0;
      fill_done   <= 1'b0;
    end else begin
      fill_fold <= fill_last & ~release_start;
      fill_done <= fill_fold & ~release_start;
      if (release_start) begin
        fill_active <= 1'b1;
        fill_step   <= 12'd1;
        fill_low    <= fill_smooth;
        fill_carry  <= 1'b0;
        fill_high   <= 12'd0;
      end else begin
        if (fill_active) begin
          fill_active <= ~fill_last;
          fill_step   <= fill_step + 12'd1;
          fill_low    <= fill_total[16:0];
          fill_carry  <= fill_total[17];
        end else begin
          fill_carry  <= 1'b0;
        end
        fill_high <= fill_high + {11'd0, fill_carry};
      end
    end
  end

  // FILL AND TARGET
  reg  [16:0] target;                         // 1/128 words
  reg  [16:0] release_target;
  reg  [17:0] release_fill;                   // mean fill over the 512 cycles after the release
  reg  [6:0]  release_bit;                    // marker bit within its word at the release target
  reg  [18:0] reference;                      // release_fill and the marker bits, 1/128 words
  reg  [17:0] change;                         // behind the marker less at the release, 1/128 words
  reg         change_ready;
  reg         target_ready;
  reg  [2:0]  target_usable;                  // target_ready once the step 4 sums have followed it
  reg  [19:0] target_base;                    // release target plus change
  reg  [19:0] step_base;                      // the same less the target
  reg         apply_pending;
  reg  [19:0] apply_target;
  reg         apply_move;
  reg         full_event;

  wire [16:0] target_mean = (fill_mean < {10'd0, SLOT_MEAN}) ? 17'd0 : (fill_mean - {10'd0, SLOT_MEAN});
  wire [18:0] change_next = {1'b0, behind_mean} - reference;

  // A member whose marker moved earlier than the group's latest mover buffers that much more.
  // Its target moves only when the lead has changed by half a word or more, so the few 1/128
  // words left of the cadence never move it. The sums that do not hang on the group's lowest
  // change are made ahead, and the new target is registered before it is taken.
  wire [19:0] floor_wide  = {{2{change_floor[17]}}, change_floor};
  wire [19:0] corrected   = target_base - floor_wide;
  wire [19:0] target_step = step_base - floor_wide;
  wire        target_move = target_step[19] ? (target_step <= 20'hFFFC0) : (target_step >= 20'd64);

  always @(posedge clk) begin
    if (rst | flush)
      out_pointer <= 10'd0;
    else if (begin_run)
      out_pointer <= record_word + {9'd0, consume};
    else if (running_state)
      out_pointer <= out_pointer + {9'd0, consume};
    else if (held_state)
      out_pointer <= record_word;
    else
      out_pointer <= {read_row, 1'b0};
  end

  always @(posedge clk) begin
    if (rst) begin
      fill_count     <= 10'd0;
      target         <= 17'd0;
      release_target <= 17'd0;
      release_fill   <= 18'd0;
      release_bit    <= 7'd0;
      reference      <= 19'd0;
      change         <= 18'd0;
      change_ready   <= 1'b0;
      target_ready   <= 1'b0;
      target_usable  <= 3'd0;
      target_base    <= 20'd0;
      step_base      <= 20'd0;
      apply_pending  <= 1'b0;
      apply_target   <= 20'd0;
      apply_move     <= 1'b0;
      full_event     <= 1'b0;
    end else begin
      fill_count    <= write_pointer - out_pointer;
      reference     <= {1'b0, release_fill} + {12'd0, record_offset[6:0]} - {12'd0, release_bit};
      target_base   <= {3'b000, release_target} + {{2{change[17]}}, change};
      step_base     <= target_base - {3'b000, target};
      target_usable <= {target_usable[1:0], target_ready} & {3{target_ready}};
      apply_pending <= group_apply & change_ready & target_usable[2];
      apply_target  <= corrected;
      apply_move    <= target_move;
      full_event    <= apply_pending & (apply_target[19:16] != 4'd0);
      // Until its measure ends a released member holds its fill at the release as its target,
      // and its sink loop does not steer
      if (release_seen) begin
        target         <= {release_fill_now, 7'd0};
        release_target <= {release_fill_now, 7'd0};
        release_bit    <= release_bit_now;
        target_ready   <= 1'b0;
      end else if (fill_done) begin
        target         <= target_mean;
        release_target <= target_mean;
        target_ready   <= 1'b1;
      end else if (apply_pending & apply_move & (apply_target[19:16] == 4'd0)) begin
        target <= apply_target[16:0];
      end
      if (flush)
        target_ready <= 1'b0;
      if (behind_done & behind_release)
        release_fill <= behind_mean;
      if (flush | release_start | group_sample)
        change_ready <= 1'b0;
      else if (behind_done & ~behind_release & ~behind_broken & ~record_make)
        change_ready <= 1'b1;
      if (behind_done & ~behind_release)
        change <= change_next[17:0];
    end
  end

  always @(posedge clk) begin
    if (rst | flush)
      release_take <= 1'b0;
    else if (start_run)
      release_take <= 1'b1;
    else if (marker_take)
      release_take <= 1'b0;
  end

  // EVENTS
  reg         overflow_event;
  reg         error_event;

  wire [8:0]  run_distance  = write_row - read_row;
  wire [8:0]  hold_distance = write_row - record_row;

  always @(posedge clk) begin
    if (rst) begin
      overflow_event <= 1'b0;
      error_event    <= 1'b0;
    end else begin
      overflow_event <= write_pending & ((running_state & (run_distance == 9'h100)) | (held_state & (hold_distance == 9'h100)));
      error_event    <= ((seek_check & mode_seek) | (run_check & keep_run)) & ~match;
    end
  end

  // CLIENT PORT REGISTERS
  reg         ctx_valid_port;
  reg [127:0] ctx_data_port;
  reg         marker_exit_event;
  reg         underrun_event;


  // MARKER AT THE HEAD
  // Registered one cycle ahead, so that deskew control's join decision starts from flops. A
  // release leaves the marker word at the head, and a join takes it.
  reg          marker_head;

  wire [9:0]   record_word_next = record_make ? write_pointer : record_word;
  wire         exit_next        = record_make | (exit_pending & ~(run_take & (out_pointer == record_word)));
  wire [9:0]   run_pointer_next = out_pointer + {9'd0, run_take};

  always @(posedge clk) begin
    if (rst | flush | join_now)
      marker_head <= 1'b0;
    else if (start_run)
      marker_head <= 1'b1;
    else
      marker_head <= keep_run & exit_next & (run_pointer_next == record_word_next);
  end
  wire [127:0] head_word = head[1] ? (head[0] ? row1[255:128] : row1[127:0]) : (head[0] ? row0[255:128] : row0[127:0]);

  always @(posedge clk) begin
    if (rst) begin
      ctx_valid_port    <= 1'b0;
      ctx_data_port     <= 128'd0;
      marker_exit_event <= 1'b0;
      underrun_event    <= 1'b0;
    end else begin
      ctx_valid_port    <= word_enable | join_now;
      marker_exit_event <= marker_take;
      underrun_event    <= word_enable & running_state & ~word_ready[head];
      if (join_now)
        ctx_data_port <= head_word;
      else if (word_enable)
        ctx_data_port <= run_take ? head_word : {128{1'b1}};
    end
  end

  assign running      = running_state;
  assign held         = held_state;
  assign ctx_valid    = ctx_valid_port;
  assign ctx_data     = ctx_data_port;
  assign marker_exit  = marker_exit_event;
  // Without the join term, so that deskew control's join decision does not loop back on itself
  assign marker_next  = marker_head & word_enable & word_ready[head];
  assign deskew_error = error_event;
  assign overflow     = overflow_event | full_event;
  assign underrun     = underrun_event;
  assign behind       = (behind_count[10:9] != 2'b00) ? 9'd511 : behind_count[8:0];
  assign marker_write = pattern_load;
  assign skew_change  = change;
  assign change_valid = change_ready;
  assign fill         = fill_count;
  assign fill_target  = target[16:7] + {9'd0, target[6]};
  assign target_set   = target_ready;
  assign target_fine  = target;

endmodule
