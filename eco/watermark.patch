diff -ruN -x .pytest_cache -x __pycache__ a/model/fiddlehead_model.py b/model/fiddlehead_model.py
--- a/model/fiddlehead_model.py
+++ b/model/fiddlehead_model.py
@@ -211,6 +211,36 @@
     return sent, first_member
 
 
+# FILL WATERMARK
+
+WATERMARK_RESET = 0x0000007F
+FILL_LIMIT = 127
+
+
+class FillWatermark:
+    """FIFO_WATERMARK of one member, stepped once per core cycle."""
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.lowest = FILL_LIMIT
+        self.highest = 0
+
+    def step(self, fill, running, write=False):
+        """One core cycle: the FIFO's fill and whether its read side is in RUN, and a write to the register."""
+        lowest = FILL_LIMIT if write else self.lowest
+        highest = 0 if write else self.highest
+        if running:
+            lowest = min(lowest, fill)
+            highest = max(highest, fill)
+        self.lowest = lowest
+        self.highest = highest
+
+    def word(self):
+        return (self.highest << 16) | self.lowest
+
+
 # LOOPBACK
 
 def loopback(sent, delay, byte_offset):
diff -ruN -x .pytest_cache -x __pycache__ a/rtl/reg_file.v b/rtl/reg_file.v
--- a/rtl/reg_file.v
+++ b/rtl/reg_file.v
@@ -304,6 +304,7 @@
       wire write_sink_gains;
       wire write_events;
       wire write_bip;
+      wire write_watermark;
       wire source_gains_clk;
       wire sink_gains_clk;
 
@@ -313,6 +314,8 @@
       reg [5:0]  sink_ki;
       reg [5:0]  events;
       reg        bip_clear_pulse;
+      reg [6:0]  watermark_lowest;
+      reg [6:0]  watermark_highest;
       reg [31:0] member_word;
 
       assign selected = member_region & (member_select == member);
@@ -320,6 +323,7 @@
       assign write_sink_gains = write_access & selected & (member_offset == 5'h01);
       assign write_events = write_access & selected & (member_offset == 5'h0b);
       assign write_bip = write_access & selected & (member_offset == 5'h0c);
+      assign write_watermark = write_access & selected & (member_offset == 5'h11);
 
       // GAINS
       clock_gate source_gains_gate (
@@ -406,6 +410,33 @@
 
       assign bip_clear[member] = bip_clear_pulse;
 
+      // FILL WATERMARK
+      // A clear compares against 127 and 0 instead of the registers, so a clear in a RUN cycle
+      // leaves that cycle's fill in both fields.
+      wire       fill_running;
+      wire [6:0] member_fill;
+      wire [6:0] lowest_base;
+      wire [6:0] highest_base;
+      wire       fill_below;
+      wire       fill_above;
+
+      assign fill_running = fifo_state[member*2 +: 2] == 2'd2;
+      assign member_fill = fifo_fill[member*7 +: 7];
+      assign lowest_base = write_watermark ? 7'd127 : watermark_lowest;
+      assign highest_base = write_watermark ? 7'd0 : watermark_highest;
+      assign fill_below = fill_running & (member_fill < lowest_base);
+      assign fill_above = fill_running & (member_fill > highest_base);
+
+      always @(posedge clk) begin
+        if (rst) begin
+          watermark_lowest <= 7'd127;
+          watermark_highest <= 7'd0;
+        end else begin
+          watermark_lowest <= fill_below ? member_fill : lowest_base;
+          watermark_highest <= fill_above ? member_fill : highest_base;
+        end
+      end
+
       // READ
       always @* begin
         case (member_offset)
@@ -427,6 +458,7 @@
           5'h0e: member_word = {6'd0, fill_target[member*10 +: 10], 6'd0, skew_fill[member*10 +: 10]};
           5'h0f: member_word = {8'd0, ctx_freq[member*24 +: 24]};
           5'h10: member_word = integrator_high[member*32 +: 32];
+          5'h11: member_word = {9'd0, watermark_highest, 9'd0, watermark_lowest};
           default: member_word = 32'd0;
         endcase
       end
diff -ruN -x .pytest_cache -x __pycache__ a/tb/fiddlehead_bmp_tb.sv b/tb/fiddlehead_bmp_tb.sv
--- a/tb/fiddlehead_bmp_tb.sv
+++ b/tb/fiddlehead_bmp_tb.sv
@@ -42,9 +42,13 @@
   localparam bit [15:0] SKEW_FILL = 16'h0E;
   localparam bit [15:0] CTX_FREQ = 16'h0F;
   localparam bit [15:0] SRC_INTEGRATOR = 16'h10;
+  localparam bit [15:0] FIFO_WATERMARK = 16'h11;
   localparam bit [31:0] ID_VALUE = 32'h46420004;
   localparam bit [31:0] SPACING_RESET = 32'd168960;
   localparam bit [31:0] GAINS_RESET = 32'h0000_0E20;
+  localparam bit [31:0] WATERMARK_RESET = 32'h0000_007F;
+  localparam int RUN_FILL = 32;
+  localparam int OVERFLOW_FILL = 56;
 
   // client checker states
   localparam int WAIT = 0;
@@ -278,6 +282,17 @@
   bit [23:0] freeze_value [MEMBERS];
   int freeze_held [MEMBERS];
 
+  // fill watermark
+  int watermark_fill_low [MEMBERS];
+  int watermark_fill_high [MEMBERS];
+  bit [31:0] watermark_last [MEMBERS];
+  bit watermark_idle [MEMBERS];       // FIFO kept out of RUN since the clear
+  bit watermark_ran [MEMBERS];        // a RUN cycle since the clear
+  bit watermark_entered [MEMBERS];    // every RUN since the clear began from FILL
+  bit watermark_steady [MEMBERS];     // settled traffic alone since the clear
+  bit watermark_overflowed [MEMBERS];
+  bit watermark_underran [MEMBERS];
+
   // BENCH UTILITIES
   task automatic fail(input string text);
     error_count++;
@@ -2498,6 +2513,53 @@
       fail($sformatf("first read after a register reset in transfer phase %0d returned %h, expected SCRATCH", phase, data));
   endtask
 
+  // FIFO_WATERMARK where its value is exact: member 2 is held in reset from power-up, and members 0
+  // and 1 are held once their FIFOs have run, so every watermark holds while it is read.
+  task automatic registers_watermark();
+    bit [31:0] data;
+    bit [31:0] marks [2];
+    for (int n = 0; n < 3; n++)
+      src_quiet[n] = 0;
+    mrx_rst_n[2] = 0;
+    expect_reg(member_base(2) + FIFO_WATERMARK, 32'hFFFF_FFFF, WATERMARK_RESET, "FIFO_WATERMARK reset");
+    reg_write(member_base(2) + FIFO_WATERMARK, 32'hFFFF_FFFF);
+    expect_reg(member_base(2) + FIFO_WATERMARK, 32'hFFFF_FFFF, WATERMARK_RESET, "FIFO_WATERMARK after a write outside RUN");
+    for (int n = 0; n < 2; n++) begin
+      wait_status(n, 32'h30, 32'h20, 5000.0);
+      mrx_rst_n[n] = 0;
+      wait_status(n, 32'h30, 32'h00, 2000.0);
+      reg_read(member_base(n) + FIFO_WATERMARK, marks[n]);
+      if ((marks[n] & ~32'h007F_007F) != 0 || marks[n][6:0] > marks[n][22:16] ||
+          marks[n][22:16] < RUN_FILL || marks[n][6:0] > RUN_FILL + 1)
+        fail($sformatf("member %0d FIFO_WATERMARK %h after its FIFO ran from FILL, expected fields that include a fill of %0d or %0d",
+                       n, marks[n], RUN_FILL, RUN_FILL + 1));
+    end
+    reg_write(member_base(1) + FIFO_WATERMARK, 0);
+    expect_reg(member_base(1) + FIFO_WATERMARK, 32'hFFFF_FFFF, WATERMARK_RESET, "FIFO_WATERMARK cleared outside RUN");
+    expect_reg(member_base(0) + FIFO_WATERMARK, 32'hFFFF_FFFF, marks[0], "FIFO_WATERMARK after another member's clear");
+
+    // core reset with the members still held
+    core_reset_alone(32);
+    fork
+      begin
+        reg_access(0, member_base(0) + FIFO_WATERMARK, 0, data, 1);
+        if (data != WATERMARK_RESET)
+          fail($sformatf("member 0 FIFO_WATERMARK %h in the first access after a core reset, expected %h", data, WATERMARK_RESET));
+      end
+      begin
+        @(negedge core_clk);
+        rearm_core();
+      end
+    join
+    @(negedge reg_clk);
+    for (int n = 0; n < 3; n++) begin
+      mrx_rst_n[n] = 1;
+      src_floor[n] = gen_words[n] - 1;
+      src_gap[n] = 1;
+      src_quiet[n] = 1;
+    end
+  endtask
+
   task automatic test_registers();
     bit [31:0] data;
     bit [31:0] read_back;
@@ -2510,6 +2572,7 @@
     loop_delay = '{25, 75, 125, 175};
     marker_bit = '{7, 70, 126, 33};
     power_up(0);
+    registers_watermark();
     // reset values
     expect_reg(ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
     expect_reg(SCRATCH, 32'hFFFF_FFFF, 0, "SCRATCH reset");
@@ -2542,7 +2605,7 @@
     reg_write(ID, 0);
     expect_reg(ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
     reg_write(SCRATCH, 32'h0BAD_CAFE);
-    unmapped = '{16'h008, 16'h0FF, 16'h111, 16'h17F, 16'h180, 16'hFFFF};
+    unmapped = '{16'h008, 16'h0FF, 16'h112, 16'h17F, 16'h180, 16'hFFFF};
     foreach (unmapped[k]) begin
       reg_write(unmapped[k], 32'h1234_5678);
       expect_reg(unmapped[k], 32'hFFFF_FFFF, 0, $sformatf("unmapped %h", unmapped[k]));
@@ -2989,6 +3052,302 @@
     check_running(4'hF);
   endtask
 
+  // FILL WATERMARK
+  // The watermark of every cycle cannot be seen at the ports, so each read is held to what the
+  // bench knows since the last clear: FIFO_FILL reads taken in RUN, the fill at which FILL ends,
+  // the overflow and underrun fills, and that a field never moves back without a clear. The read
+  // side's fill moves by one word a core cycle at most, because member words arrive more slowly
+  // than core cycles, so an overflow is seen at a fill of exactly 56 and an underrun at 0.
+  task automatic watermark_restart(input int n, input bit idle);
+    watermark_fill_low[n] = 1000;
+    watermark_fill_high[n] = -1;
+    watermark_last[n] = WATERMARK_RESET;
+    watermark_idle[n] = idle;
+    watermark_ran[n] = 0;
+    watermark_entered[n] = idle;
+    watermark_steady[n] = 0;
+    watermark_overflowed[n] = 0;
+    watermark_underran[n] = 0;
+  endtask
+
+  task automatic check_watermark(input int n, input bit [31:0] value, input string what);
+    int lowest;
+    int highest;
+    int last_lowest;
+    int last_highest;
+    string name;
+    name = $sformatf("member %0d FIFO_WATERMARK %h %s", n, value, what);
+    lowest = int'(value[6:0]);
+    highest = int'(value[22:16]);
+    last_lowest = int'(watermark_last[n][6:0]);
+    last_highest = int'(watermark_last[n][22:16]);
+    if ((value & ~32'h007F_007F) != 0)
+      fail($sformatf("%s: bits outside the fields set", name));
+    if (watermark_idle[n] && value != WATERMARK_RESET)
+      fail($sformatf("%s: FIFO kept out of RUN since the last clear or reset, expected %h", name, WATERMARK_RESET));
+    if (lowest > last_lowest || highest < last_highest)
+      fail($sformatf("%s: moved back from %h with no clear", name, watermark_last[n]));
+    if (value == WATERMARK_RESET) begin
+      if (watermark_ran[n])
+        fail($sformatf("%s: reset value after a RUN cycle since the clear", name));
+    end else begin
+      if (lowest > highest || highest > OVERFLOW_FILL)
+        fail($sformatf("%s: lowest %0d, highest %0d", name, lowest, highest));
+      if (lowest > watermark_fill_low[n] || highest < watermark_fill_high[n])
+        fail($sformatf("%s: FIFO_FILL read %0d to %0d in RUN since the clear", name,
+                       watermark_fill_low[n], watermark_fill_high[n]));
+      if (watermark_entered[n] && (highest < RUN_FILL || lowest > RUN_FILL + 1))
+        fail($sformatf("%s: RUN began from FILL since the clear, so the fields must include a fill of %0d or %0d",
+                       name, RUN_FILL, RUN_FILL + 1));
+      if (watermark_steady[n] && (lowest < 8 || highest >= OVERFLOW_FILL))
+        fail($sformatf("%s: settled traffic since the clear, expected fills of 8 to 55", name));
+      if (watermark_overflowed[n] && highest != OVERFLOW_FILL)
+        fail($sformatf("%s: overflow since the clear, expected highest %0d", name, OVERFLOW_FILL));
+      if (watermark_underran[n] && lowest != 0)
+        fail($sformatf("%s: underrun since the clear, expected lowest 0", name));
+    end
+    watermark_last[n] = value;
+  endtask
+
+  task automatic read_watermark(input int n, input string what, output bit [31:0] value);
+    reg_read(member_base(n) + FIFO_WATERMARK, value);
+    check_watermark(n, value, what);
+  endtask
+
+  task automatic clear_watermark(input int n, input bit idle);
+    reg_write(member_base(n) + FIFO_WATERMARK, 32'(random64()));
+    watermark_restart(n, idle);
+  endtask
+
+  // FIFO_FILL and FIFO_WATERMARK of the members in mask, read in turn for ns. Each FIFO must stay
+  // in RUN, which STATUS at the start and no FIFO event at the end confirm, so every fill read
+  // counts. With clear, each watermark is cleared once its FIFO is seen in RUN, which makes the
+  // clear meet an update, and the traffic is taken as settled from then on.
+  task automatic watermark_window(input bit [3:0] mask, input real ns, input bit clear);
+    bit [31:0] data;
+    realtime start;
+    for (int n = 0; n < MEMBERS; n++)
+      if (mask[n])
+        reg_write(member_base(n) + EVENTS, 32'h18);
+    for (int n = 0; n < MEMBERS; n++) begin
+      if (!mask[n])
+        continue;
+      reg_read(member_base(n) + STATUS, data);
+      if (data[5:4] != 2)
+        fail($sformatf("member %0d STATUS %h at the start of a watermark window, expected the FIFO in RUN", n, data));
+      if (clear) begin
+        clear_watermark(n, 0);
+        watermark_steady[n] = 1;
+      end
+      watermark_ran[n] = 1;
+    end
+    start = $realtime;
+    while ($realtime - start < ns) begin
+      for (int n = 0; n < MEMBERS; n++) begin
+        if (!mask[n])
+          continue;
+        reg_read(member_base(n) + FIFO_FILL, data);
+        if (int'(data[6:0]) < watermark_fill_low[n])
+          watermark_fill_low[n] = int'(data[6:0]);
+        if (int'(data[6:0]) > watermark_fill_high[n])
+          watermark_fill_high[n] = int'(data[6:0]);
+        read_watermark(n, "in RUN", data);
+      end
+    end
+    for (int n = 0; n < MEMBERS; n++) begin
+      if (!mask[n])
+        continue;
+      reg_read(member_base(n) + EVENTS, data);
+      if (data[4:3] != 0)
+        fail($sformatf("member %0d EVENTS %h: FIFO left RUN during a watermark window", n, data));
+      reg_read(member_base(n) + STATUS, data);
+      if (data[5:4] != 2)
+        fail($sformatf("member %0d STATUS %h at the end of a watermark window, expected the FIFO in RUN", n, data));
+      note($sformatf("member %0d FIFO_FILL read %0d to %0d, FIFO_WATERMARK %h", n, watermark_fill_low[n],
+                     watermark_fill_high[n], watermark_last[n]));
+    end
+  endtask
+
+  // Poll member n's STATUS until its FIFO reads state.
+  task automatic wait_fifo_state(input int n, input int state, input real timeout_ns);
+    wait_status(n, 32'h30, 32'(state) << 4, timeout_ns);
+  endtask
+
+  // Outside RUN the watermark holds, so two reads some time apart must agree.
+  task automatic expect_watermark_held(input int n, input string what);
+    bit [31:0] first;
+    bit [31:0] second;
+    read_watermark(n, what, first);
+    #(real'(random_range(100, 300)));
+    read_watermark(n, what, second);
+    if (second != first)
+      fail($sformatf("member %0d FIFO_WATERMARK moved from %h to %h outside RUN (%s)", n, first, second, what));
+  endtask
+
+  // A clear while the FIFO is kept out of RUN must give the reset value.
+  task automatic clear_watermark_idle(input int n, input string what);
+    bit [31:0] data;
+    clear_watermark(n, 1);
+    read_watermark(n, what, data);
+  endtask
+
+  task automatic test_watermark();
+    bit [31:0] data;
+    realtime start;
+    loop_delay = '{15, 55, 95, 135};
+    marker_bit = '{9, 44, 101, 70};
+    power_up(0);
+    for (int n = 0; n < MEMBERS; n++)
+      watermark_restart(n, 0);
+
+    // member 3 held in reset from power-up: reset value, and a clear with every data bit set
+    mrx_rst_n[3] = 0;
+    src_quiet[3] = 0;
+    check_lenient[3] = 1;
+    watermark_restart(3, 1);
+    read_watermark(3, "after power-up with the member in reset", data);
+    reg_write(member_base(3) + FIFO_WATERMARK, 32'hFFFF_FFFF);
+    read_watermark(3, "after a write of all ones", data);
+    program_group(4'hF);
+    @(negedge reg_clk);
+    mrx_rst_n[3] = 1;
+    src_floor[3] = gen_words[3] - 1;
+    src_gap[3] = 1;
+    reg_access(0, member_base(3) + FIFO_WATERMARK, 0, data, 1);
+    check_watermark(3, data, "in the first cycle after the member reset");
+    watermark_idle[3] = 0;
+    for (int n = 0; n < MEMBERS; n++)
+      wait_fifo_state(n, 2, 5000.0);
+    read_watermark(3, "after the FIFO entered RUN", data);
+    wait_stable(4'hF, 30000.0, 1000.0);
+    src_quiet[3] = 1;
+    check_lenient[3] = 0;
+
+    // settled traffic, each watermark cleared in a RUN cycle
+    watermark_window(4'hF, 1500.0, 1);
+
+    // every member clock stopped together, which keeps the skew between the members: each FIFO
+    // underruns at a fill of 0 and then holds in FILL
+    quiet = 0;
+    for (int n = 0; n < MEMBERS; n++) begin
+      src_quiet[n] = 0;
+      check_lenient[n] = 1;
+      member_clock_on[n] = 0;
+    end
+    for (int n = 0; n < MEMBERS; n++) begin
+      wait_fifo_state(n, 1, 2000.0);
+      watermark_steady[n] = 0;
+      watermark_underran[n] = 1;
+      reg_read(member_base(n) + EVENTS, data);
+      if (data[4:3] != 2'b01)
+        fail($sformatf("member %0d EVENTS %h with the member clocks stopped, expected an underrun alone", n, data));
+      expect_watermark_held(n, "in FILL after an underrun");
+      if (watermark_last[n][22:16] >= OVERFLOW_FILL)
+        fail($sformatf("member %0d FIFO_WATERMARK %h: highest %0d with no overflow", n, watermark_last[n], OVERFLOW_FILL));
+      clear_watermark_idle(n, "cleared in FILL");
+    end
+    for (int n = 0; n < MEMBERS; n++)
+      expect_watermark_held(n, "in FILL after a clear");
+    for (int n = 0; n < MEMBERS; n++) begin
+      member_clock_on[n] = 1;
+      watermark_idle[n] = 0;
+    end
+    for (int n = 0; n < MEMBERS; n++)
+      wait_fifo_state(n, 2, 5000.0);
+    watermark_window(4'hF, 800.0, 0);
+
+    // member 1 at +10,000 ppm with the loop gains at 0: the FIFO overflows at a fill of 56
+    check_disabled[1] = 1;
+    check_grace[1] = cycle + 200;
+    reg_write(MEMBER_ENABLE, 32'hD);
+    reg_write(member_base(1) + SRC_GAINS, 32'h0);
+    src_quiet[1] = 0;
+    src_skip_allowed[1] = 1;
+    common_start[1] = 0;
+    watermark_steady[1] = 0;
+    member_ppm[1] = 10000.0;
+    member_retime[1] = 1;
+    start = $realtime;
+    do
+      reg_read(member_base(1) + EVENTS, data);
+    while (!data[4] && $realtime - start < 20000.0);
+    note($sformatf("member 1 FIFO overflowed %0.0f ns after a 10,000 ppm step", $realtime - start));
+    if (!data[4])
+      fail("member 1 FIFO never overflowed with its clock 10,000 ppm fast");
+    watermark_overflowed[1] = 1;
+    read_watermark(1, "after an overflow", data);
+    member_ppm[1] = 0.0;
+    member_retime[1] = 1;
+    reg_write(member_base(1) + SRC_GAINS, GAINS_RESET);
+    wait_fifo_state(1, 2, 5000.0);
+    watermark_window(4'h2, 600.0, 0);
+
+    // member 0 reset in traffic: its watermark holds in FLUSH, and no other member's moves back
+    watermark_window(4'h1, 600.0, 1);
+    src_quiet[0] = 0;
+    check_lenient[0] = 1;
+    #(real'(random_range(0, 999)) * 0.001);
+    mrx_rst_n[0] = 0;
+    wait_fifo_state(0, 0, 2000.0);
+    watermark_steady[0] = 0;
+    expect_watermark_held(0, "in FLUSH during a member reset");
+    clear_watermark_idle(0, "cleared during a member reset");
+    for (int n = 1; n < MEMBERS; n++)
+      read_watermark(n, "after another member's reset and clear", data);
+
+    // register port reset alone, then an access in its first cycle
+    reg_reset_alone(8);
+    reg_access(0, member_base(0) + FIFO_WATERMARK, 0, data, 1);
+    check_watermark(0, data, "in the first cycle after a register port reset");
+    #(real'(random_range(100, 300)));
+    @(negedge reg_clk);
+    mrx_rst_n[0] = 1;
+    src_floor[0] = gen_words[0] - 1;
+    src_gap[0] = 1;
+    reg_access(0, member_base(0) + FIFO_WATERMARK, 0, data, 1);
+    check_watermark(0, data, "in the first cycle after the member reset");
+    watermark_idle[0] = 0;
+    wait_fifo_state(0, 2, 5000.0);
+    watermark_window(4'hF, 1000.0, 0);
+
+    // a clear in RUN after the overflow must drop it
+    watermark_window(4'h2, 600.0, 1);
+
+    // core reset alone in traffic: every watermark returns to its reset value
+    check_disabled[1] = 0;
+    check_state[1] = WAIT;
+    src_skip_allowed[1] = 0;
+    for (int n = 0; n < MEMBERS; n++) begin
+      src_quiet[n] = 1;
+      check_lenient[n] = 0;
+    end
+    core_reset_alone(32);
+    for (int n = 0; n < MEMBERS; n++)
+      watermark_restart(n, 0);
+    watermark_entered = '{1, 1, 1, 1};
+    fork
+      begin
+        reg_access(0, member_base(2) + FIFO_WATERMARK, 0, data, 1);
+        if (data != WATERMARK_RESET)
+          fail($sformatf("member 2 FIFO_WATERMARK %h in the first access after a core reset, expected %h",
+                         data, WATERMARK_RESET));
+        check_watermark(2, data, "in the first access after a core reset");
+      end
+      begin
+        @(negedge core_clk);
+        rearm_core();
+      end
+    join
+    for (int n = 0; n < MEMBERS; n++)
+      read_watermark(n, "after a core reset", data);
+    program_group(4'hF);
+    wait_stable(4'hF, 30000.0);
+    quiet = 1;
+    check_running(4'hF);
+    watermark_window(4'hF, 1500.0, 0);
+    watermark_window(4'hF, 1000.0, 1);
+  endtask
+
   // MAIN
   initial begin
     real limit_ns;
@@ -3024,6 +3383,7 @@
       "lockstep": test_lockstep();
       "line_cut": test_line_cut();
       "delay_step_after_release": test_delay_step_after_release();
+      "watermark": test_watermark();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     #(200.0);
diff -ruN -x .pytest_cache -x __pycache__ a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -217,6 +217,59 @@
     assert targets[0] == (RELEASE_TARGETS[0] if full else RELEASE_TARGETS[0] + moved)
 
 
+# FILL WATERMARK
+
+def test_watermark_reset_and_hold_outside_run():
+    mark = model.FillWatermark()
+    assert mark.word() == model.WATERMARK_RESET
+    for fill in (0, 12, 40, 64):
+        mark.step(fill, running=False)
+    assert mark.word() == model.WATERMARK_RESET
+
+
+def test_watermark_first_run_cycle_sets_both():
+    mark = model.FillWatermark()
+    mark.step(33, running=True)
+    assert (mark.lowest, mark.highest) == (33, 33)
+    assert mark.word() == 0x0021_0021
+    for fill, running in ((30, True), (20, False), (45, True), (60, False)):
+        mark.step(fill, running)
+    assert (mark.lowest, mark.highest) == (30, 45)
+
+
+@pytest.mark.parametrize("running, expected", [(False, 0x7F), (True, 0x0028_0028)])
+def test_watermark_clear(running, expected):
+    mark = model.FillWatermark()
+    for fill in (5, 56, 31):
+        mark.step(fill, running=True)
+    mark.step(40, running, write=True)
+    assert mark.word() == expected
+
+
+def test_watermark_core_reset():
+    mark = model.FillWatermark()
+    mark.step(17, running=True)
+    mark.reset()
+    assert mark.word() == model.WATERMARK_RESET
+
+
+def test_watermark_against_trace():
+    random.seed(9)
+    mark = model.FillWatermark()
+    since_clear = []
+    for _ in range(5000):
+        fill = random.randint(0, 64)
+        running = random.random() < 0.7
+        write = random.random() < 0.02
+        if write:
+            since_clear = []
+        if running:
+            since_clear.append(fill)
+        mark.step(fill, running, write)
+        expected = (max(since_clear) << 16 | min(since_clear)) if since_clear else model.WATERMARK_RESET
+        assert mark.word() == expected
+
+
 # SINK RATE LOOP ROUNDING
 
 def test_increment_low_bits_are_nominal():
