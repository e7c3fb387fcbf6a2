// Group deskew control: acquire on a common marker, then hold every later marker group to a window.
module deskew_control #(
  parameter MEMBERS = 4
) (
  input                  clk,
  input                  rst,
  input  [MEMBERS-1:0]   member_enable,
  input  [MEMBERS-1:0]   am_lock,
  input  [MEMBERS-1:0]   held,
  input  [MEMBERS-1:0]   marker_exit,
  input  [MEMBERS-1:0]   marker_next,
  input  [MEMBERS*24-1:0] nco_phase,
  input  [MEMBERS-1:0]   deskew_error,
  input  [MEMBERS-1:0]   overflow,
  input  [MEMBERS-1:0]   underrun,
  input  [MEMBERS*9-1:0] behind,
  input  [MEMBERS-1:0]   marker_write,
  input  [MEMBERS*18-1:0] skew_change,
  input  [MEMBERS-1:0]   change_valid,
  input  [7:0]           window,
  output                 group_sample,
  output [MEMBERS-1:0]   group_apply,
  output [17:0]          change_floor,
  output [MEMBERS*2-1:0] dk_mode,
  output                 group_running,
  output [MEMBERS-1:0]   running,
  output [MEMBERS-1:0]   join_start,
  output                 follow,
  output [23:0]          follow_phase,
  output [MEMBERS-1:0]   window_miss_event,
  output [MEMBERS-1:0]   late_join_event,
  output                 reacquire_event
);

  localparam [1:0] MODE_IDLE = 2'd0;
  localparam [1:0] MODE_SEEK = 2'd1;
  localparam [1:0] MODE_RUN  = 2'd2;

  localparam [1:0] GROUP_ACQUIRE = 2'd0;
  localparam [1:0] GROUP_RUN     = 2'd1;
  localparam [1:0] GROUP_FLUSH   = 2'd2;

  // A release or a join needs DESKEW_WINDOW + 4 words behind every marker, and at least 8. The
  // latest member then keeps enough words to absorb a change of up to the window at step 3,
  // since its reader can run up to two words ahead of the writer across the overhead gap and
  // the NCO pattern.
  wire [8:0] behind_minimum = (window < 8'd4) ? 9'd8 : ({1'b0, window} + 9'd4);

  reg [1:0]           group_state;
  reg [MEMBERS*2-1:0] mode;
  reg                 window_active;
  reg [7:0]           window_count;
  reg [MEMBERS-1:0]   window_pending;
  reg [MEMBERS-1:0]   miss_event;
  reg [MEMBERS-1:0]   late_event;
  reg                 flush_event;

  // MEMBER STATUS
  reg [MEMBERS-1:0] seeking;
  reg [MEMBERS-1:0] running_mask;
  reg [MEMBERS-1:0] behind_ok;
  integer index;

  always @(*) begin
    for (index = 0; index < MEMBERS; index = index + 1) begin
      seeking[index]      = (mode[index*2 +: 2] == MODE_SEEK);
      running_mask[index] = (mode[index*2 +: 2] == MODE_RUN);
      behind_ok[index]    = (behind[index*9 +: 9] >= behind_minimum);
    end
  end

  wire [MEMBERS-1:0] candidate = member_enable & am_lock;
  wire [MEMBERS-1:0] ready     = seeking & held & behind_ok;

  // ACQUIRE
  wire acquire_fault = |(seeking & ((held & overflow) | deskew_error));
  wire group_release = (candidate != {MEMBERS{1'b0}}) & ((candidate & ~ready) == {MEMBERS{1'b0}});

  // RUN: JOINERS
  // marker_exit is registered with the marker word on the client port, so the window opens in the
  // cycle after the first running member takes its marker word (marker_next). A joiner is decided
  // in that earlier cycle: its skew buffer takes its own marker word at once, and its client NCO
  // already follows the group's, so its marker word leaves in the opening cycle and it shows RUN
  // in that cycle.
  wire               group_exit    = |(marker_exit & running_mask);
  wire               round_start   = group_exit & ~window_active;
  wire               group_next    = |(marker_next & running_mask);
  wire               opening_next  = group_next & ~window_active & ~round_start;
  wire [MEMBERS-1:0] joiner        = seeking & candidate;
  wire [MEMBERS-1:0] joiner_fault  = joiner & (deskew_error | overflow);
  wire [MEMBERS-1:0] joiner_join   = opening_next ? (joiner & ready & ~joiner_fault) : {MEMBERS{1'b0}};
  wire [MEMBERS-1:0] joiner_late   = opening_next ? (joiner & ~ready & ~joiner_fault) : {MEMBERS{1'b0}};

  // RUN: WINDOW
  wire [MEMBERS-1:0] staying       = running_mask & member_enable;
  wire [MEMBERS-1:0] first_pending = staying & ~marker_exit;
  wire [MEMBERS-1:0] still_pending = window_pending & ~marker_exit & staying;
  wire               window_end    = window_active & (window_count == window);
  wire [MEMBERS-1:0] exit_miss     = window_end ? still_pending : ((round_start & (window == 8'd0)) ? first_pending : {MEMBERS{1'b0}});

  // RUN: ARRIVAL SKEW
  // Each running member reports how far it is behind its marker less the same at its release,
  // in 1/128 words from the marker's first bit, averaged over the 512 cycles after every running
  // member has written the group's marker. The lowest report is the member whose marker moved
  // latest since the release, and every other member's target rises by its lead on it. The
  // compare waits for the 512 cycles of the measures and the sums that follow them.
  localparam [9:0] MEASURE_LAST = 10'd515;

  reg [MEMBERS-1:0] written;
  reg [MEMBERS-1:0] sampled;
  reg               sample;
  reg               measuring;
  reg [9:0]         measure_count;
  reg               compare;
  reg               apply;
  reg [17:0]        lowest_change;
  reg [17:0]        highest_change;

  // A joiner is held at the group's current marker, which counts as written if the group is open
  wire [MEMBERS-1:0] written_now   = written | (marker_write & staying) | ((written != {MEMBERS{1'b0}}) ? joiner_join : {MEMBERS{1'b0}});
  wire               group_written = (staying != {MEMBERS{1'b0}}) & ((staying & ~written_now) == {MEMBERS{1'b0}});
  wire [MEMBERS-1:0] reported      = sampled & staying & change_valid;

  reg [17:0] lowest;
  reg [17:0] highest;
  reg [MEMBERS-1:0] spread_miss;
  reg [18:0] lag;

  // The lowest and highest reports are taken as a tree of pairs, so the path from the mask to
  // the registers passes two compares, not one for each member. A member that does not report,
  // and the fourth leaf of a three-member block, stands in as the highest value for the lowest
  // and the lowest value for the highest.
  function [17:0] lower;
    input [17:0] a;
    input [17:0] b;
    lower = ($signed(a) < $signed(b)) ? a : b;
  endfunction

  function [17:0] higher;
    input [17:0] a;
    input [17:0] b;
    higher = ($signed(a) > $signed(b)) ? a : b;
  endfunction

  reg [4*18-1:0] low_report;
  reg [4*18-1:0] high_report;

  always @(*) begin
    low_report  = {4{18'h1FFFF}};
    high_report = {4{18'h20000}};
    for (index = 0; index < MEMBERS; index = index + 1) begin
      low_report[index*18 +: 18]  = reported[index] ? skew_change[index*18 +: 18] : 18'h1FFFF;
      high_report[index*18 +: 18] = reported[index] ? skew_change[index*18 +: 18] : 18'h20000;
    end
    lowest  = lower(lower(low_report[0 +: 18], low_report[18 +: 18]), lower(low_report[36 +: 18], low_report[54 +: 18]));
    highest = higher(higher(high_report[0 +: 18], high_report[18 +: 18]), higher(high_report[36 +: 18], high_report[54 +: 18]));
  end

  // A lag of DESKEW_WINDOW + 1/2 words or more is a move of more than the window
  wire [18:0] lag_limit = {4'b0000, window, 7'd64};

  always @(*) begin
    for (index = 0; index < MEMBERS; index = index + 1) begin
      lag = {highest_change[17], highest_change} - {skew_change[index*18 + 17], skew_change[index*18 +: 18]};
      spread_miss[index] = apply & reported[index] & (lag >= lag_limit);
    end
  end

  wire [MEMBERS-1:0] window_miss = exit_miss | spread_miss;

  // RUN: FAULTS
  wire run_fault = |(staying & (~am_lock | deskew_error | overflow | underrun));
  wire run_reacquire = run_fault | (window_miss != {MEMBERS{1'b0}}) | (joiner_late != {MEMBERS{1'b0}});

  // NEXT MEMBER MODES
  reg [MEMBERS*2-1:0] acquire_mode;
  reg [MEMBERS*2-1:0] run_mode;
  reg [MEMBERS*2-1:0] seek_mode;

  always @(*) begin
    for (index = 0; index < MEMBERS; index = index + 1) begin
      seek_mode[index*2 +: 2] = candidate[index] ? MODE_SEEK : MODE_IDLE;

      if (group_release)
        acquire_mode[index*2 +: 2] = candidate[index] ? MODE_RUN : MODE_IDLE;
      else
        acquire_mode[index*2 +: 2] = candidate[index] ? MODE_SEEK : MODE_IDLE;

      // A joiner that overflows or misreads its marker is flushed alone
      if (running_mask[index])
        run_mode[index*2 +: 2] = member_enable[index] ? MODE_RUN : MODE_IDLE;
      else if (joiner_join[index])
        run_mode[index*2 +: 2] = MODE_RUN;
      else if (seeking[index] & (~candidate[index] | joiner_fault[index]))
        run_mode[index*2 +: 2] = MODE_IDLE;
      else
        run_mode[index*2 +: 2] = candidate[index] ? MODE_SEEK : MODE_IDLE;
    end
  end

  wire run_empty = (staying | joiner_join) == {MEMBERS{1'b0}};

  // GROUP STATE
  reg [1:0]           group_state_next;
  reg [MEMBERS*2-1:0] mode_next;

  always @(*) begin
    group_state_next = group_state;
    case (group_state)
      GROUP_RUN: begin
        if (run_reacquire) begin
          group_state_next = GROUP_FLUSH;
          mode_next        = {MEMBERS*2{1'b0}};
        end else begin
          mode_next = run_mode;
          if (run_empty)
            group_state_next = GROUP_ACQUIRE;
        end
      end
      GROUP_FLUSH: begin
        group_state_next = GROUP_ACQUIRE;
        mode_next        = seek_mode;
      end
      default: begin
        if (acquire_fault) begin
          group_state_next = GROUP_FLUSH;
          mode_next        = {MEMBERS*2{1'b0}};
        end else begin
          mode_next = acquire_mode;
          if (group_release)
            group_state_next = GROUP_RUN;
        end
      end
    endcase
  end

  always @(posedge clk) begin
    if (rst) begin
      group_state <= GROUP_ACQUIRE;
      mode        <= {MEMBERS*2{1'b0}};
      flush_event <= 1'b0;
      miss_event  <= {MEMBERS{1'b0}};
      late_event  <= {MEMBERS{1'b0}};
    end else begin
      group_state <= group_state_next;
      mode        <= mode_next;
      flush_event <= (group_state_next == GROUP_FLUSH);
      miss_event  <= (group_state == GROUP_RUN) ? window_miss : {MEMBERS{1'b0}};
      late_event  <= (group_state == GROUP_RUN) ? joiner_late : {MEMBERS{1'b0}};
    end
  end

  always @(posedge clk) begin
    if (rst | (group_state != GROUP_RUN) | run_reacquire) begin
      written       <= {MEMBERS{1'b0}};
      sampled       <= {MEMBERS{1'b0}};
      sample        <= 1'b0;
      measuring     <= 1'b0;
      measure_count <= 10'd0;
      compare       <= 1'b0;
      apply         <= 1'b0;
    end else begin
      written <= group_written ? {MEMBERS{1'b0}} : written_now;
      sample  <= group_written;
      compare <= measuring & (measure_count == MEASURE_LAST);
      apply   <= compare;
      if (sample) begin
        sampled       <= staying;
        measuring     <= 1'b1;
        measure_count <= 10'd1;
      end else if (measuring) begin
        measuring     <= (measure_count != MEASURE_LAST);
        measure_count <= measure_count + 10'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      lowest_change  <= 18'd0;
      highest_change <= 18'd0;
    end else if (compare) begin
      lowest_change  <= lowest;
      highest_change <= highest;
    end
  end

  // Every running member must show its marker within the window after the first one
  always @(posedge clk) begin
    if (rst | (group_state != GROUP_RUN) | run_reacquire) begin
      window_active  <= 1'b0;
      window_count   <= 8'd0;
      window_pending <= {MEMBERS{1'b0}};
    end else if (round_start) begin
      window_active  <= (window != 8'd0);
      window_count   <= 8'd1;
      window_pending <= first_pending;
    end else if (window_end) begin
      window_active  <= 1'b0;
      window_pending <= {MEMBERS{1'b0}};
    end else if (window_active) begin
      window_count   <= window_count + 8'd1;
      window_pending <= still_pending;
    end
  end

  // CLIENT NCO PHASE
  // Members that do not run take the top half of the lowest running member's NCO phase, so that
  // a joiner starts in step with the group. The leader and the follow flag are registered from
  // the next modes, so that the phase reaches the client NCOs through one select of flops.
  reg [MEMBERS-1:0] running_next;
  reg [MEMBERS-1:0] leader;
  reg               follow_state;
  reg [23:0]        phase_select;

  always @(*) begin
    for (index = 0; index < MEMBERS; index = index + 1)
      running_next[index] = (mode_next[index*2 +: 2] == MODE_RUN);
  end

  always @(posedge clk) begin
    if (rst) begin
      leader       <= {MEMBERS{1'b0}};
      follow_state <= 1'b0;
    end else begin
      leader       <= running_next & ~(running_next - {{MEMBERS-1{1'b0}}, 1'b1});
      follow_state <= (group_state_next == GROUP_RUN) & (running_next != {MEMBERS{1'b0}});
    end
  end

  always @(*) begin
    phase_select = 24'd0;
    for (index = 0; index < MEMBERS; index = index + 1)
      phase_select = phase_select | ({24{leader[index]}} & nco_phase[index*24 +: 24]);
  end

  assign follow            = follow_state;
  assign follow_phase      = phase_select;
  assign join_start        = (group_state == GROUP_RUN) ? joiner_join : {MEMBERS{1'b0}};
  assign dk_mode           = mode;
  assign group_running     = (group_state == GROUP_RUN);
  assign running           = running_mask;
  assign window_miss_event = miss_event;
  assign group_sample      = sample;
  // A re-acquire in the cycle of step 4 wins, and no target changes
  assign group_apply       = (apply & ~run_reacquire) ? reported : {MEMBERS{1'b0}};
  assign change_floor      = lowest_change;
  assign late_join_event   = late_event;
  assign reacquire_event   = flush_event;

endmodule
