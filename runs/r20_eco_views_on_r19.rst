R20: the ECO's view of hold at the inputs, on R19's database
============================================================

R19's signoff missed hold at one scan input, scan_in[7], by 5.9 ps at FF and 1.6 ps at TT in func
and shift, while the flow's ECO had reported hold met. R20 finds why the two differed, and tries
the ECO that judges signoff's six views and repairs the inputs at the port side, on R19's routed
database (build folder of R19, rebuilt from nothing else). Every session here is
flow/timing_view.tcl or the ECO stage, run on this machine at 8 threads for the ECO and one
thread for each view.

Why the flow did not see the miss
---------------------------------

Views of R19's final database at FF in func mode, one corner loaded:

.. list-table::
   :header-rows: 1

   * - view
     - parasitics
     - order
     - setup (ps)
     - hold (ps)
     - core_clk reference register, early / late arrival (ps)
   * - A
     - signoff's FF extraction
     - parasitics, then SDC
     - 190.4
     - -5.9
     - lane[3].sink.buffer.marker_mask[245], 160.5 / 187.5
   * - B
     - the ECO's extraction
     - parasitics, then SDC
     - 190.4
     - -5.9
     - the same
   * - C
     - the ECO's extraction
     - SDC, then parasitics
     - 178.9
     - -15.2
     - registers.lane[1].sink_ki[0], 151.2 / 176.0

- Parasitics: the ECO's SPEF of the ECO'd database and signoff's FF SPEF of the final database are
  equal byte for byte below the date line. They are not a cause.
- Order: the port budgets count from the register nearest the mean arrival, chosen as the SDC is
  read. The ECO read the SDC straight after the database, before any parasitics, so its reference
  registers were chosen on a tree without wires. In C that put scan_in[7] at -15.2 ps, scan_in[8]
  at -7.7 ps and scan_in[5] at -2.6 ps. In the ECO's own session, with the slow and fast corners
  both loaded, the choice fell otherwise again, and it reported hold met at FF before and after
  its repair (R19's ECO log: hold WNS 0.0 ps at both corners).
- Corners: the ECO loaded SS and FF only. signoff also judges TT, where R19 missed by 1.6 ps.
- Modes: the ECO read the func SDC with scan_en free, and never timed shift mode. Timed in shift,
  the stock ASAP7 libraries leave every register behind a clock gate without a clock: OpenSTA
  passes no rising edge through an ICG whose SE is held at 1 (a trap listed in signoff's closing
  notes). Such a view read a shift setup of 4470.1 ps and a worst hold of +0.6 ps, with a core_clk
  mean of 176.3 ps over the ungated registers only, where signoff reads 4447.8 and -5.9 ps. With
  run-time copies of the sequential libraries whose falling CLK to GCLK arc of the clock gates has
  no condition (flow/libraries.tcl), the shift view at FF read setup 4447.8 ps, hold -5.9 ps and
  signoff's reference registers, mean 174.0 ps.
- Reference register: signoff's FF report launches scan_in[7] from marker_mask[245], the register
  nearest the mean, at its early arrival of 160.5 ps, with no common-path credit. The chain's first
  flop has an early arrival of 154.4 ps, 6.1 ps before the reference's, and a late one of 181.3 ps,
  20.8 ps after the reference's early arrival. The exposure is the reference's own spread of
  27 ps between its early and late arrivals (5% derates, rise and fall), not a late branch. The
  plan (Timing plan, Hold at the input ports) takes this up.

Side by side on R19's final database
------------------------------------

signoff's 20 worst hold endpoints in each mode at TT and FF (its timing facts of R19), with the
slack at each in the view of that mode and corner (parasitics, then SDC, one corner) and in the
ECO's session as it stood up to R19 (SS and FF loaded, the func SDC read first with scan_en free).
Both sessions are flow/compare_hold.tcl on R19's final database with the ECO's extraction; the
tables are written by ``flow/timing_table.py compare``. The views equal signoff at all 80 rows. The
old session chose lane[0].sink.buffer.fill_count[1] as core_clk's reference register and
different member-clock ones, and read every path from an input 2.5 to 10.5 ps better than signoff;
register-to-register paths agree. It read scan_in[7] at +4.6 ps on the final database, under the
5 ps margin of its own hold repair; why that repair left the path was not traced. The ECO now
repairs the inputs by its own step, from the views.

.. csv-table:: func, TT: signoff's 20 worst hold endpoints (ps)
   :header: "endpoint", "start", "signoff", "view", "ECO session up to R19"

   "lane[3].sink.front.framer.overhead_capture[1].captured[3]$_DFF_P_/SI", "scan_in[7]", -1.6, -1.6, TT not loaded
   "lane[2].sink.front.framer.window_current[126]$_SDFF_PP0_/SI", "scan_in[8]", 5.8, 5.8, TT not loaded
   "lane[1].sink.buffer.row1[100]$_DFF_P_/SI", "lane[1].sink.buffer.row0[100]$_DFF_P_/QN", 9.3, 9.3, TT not loaded
   "lane[1].sink.buffer.row1[82]$_DFF_P_/SI", "lane[1].sink.buffer.row0[82]$_DFF_P_/QN", 9.3, 9.3, TT not loaded
   "lane[1].sink.buffer.marker_pattern[155]$_SDFF_PP0_/SI", "lane[1].sink.buffer.marker_mask[6]$_SDFF_PP0_/QN", 11.7, 11.7, TT not loaded
   "registers.lane[0].source_kp[1]$_DFF_P_/SI", "registers.lane[0].events[4]$_SDFF_PP0_/QN", 11.8, 11.8, TT not loaded
   "lane[2].sink.delayed_data[97]$_SDFF_PP0_/SI", "lane[2].sink.front.marker_detect.out_data[118]$_SDFF_PP0_/QN", 12.1, 12.1, TT not loaded
   "lane[2].sink.delayed_data[53]$_SDFF_PP0_/SI", "lane[2].sink.buffer.even_word[59]$_DFF_P_/QN", 12.2, 12.2, TT not loaded
   "lane[2].source.member_input.word_data[115]$_SDFF_PP0_/SI", "scan_in[2]", 12.8, 12.8, TT not loaded
   "registers.lane[2].sink_kp[0]$_DFF_P_/SI", "lane[2].source.rate_loop.correction[11]$_SDFF_PP0_/QN", 13.0, 13.0, TT not loaded
   "lane[0].source.member_input.word_data[3]$_SDFF_PP0_/D", "mrx_data0[3]", 13.3, 13.3, TT not loaded
   "lane[0].source.member_input.word_data[0]$_SDFF_PP0_/D", "mrx_data0[0]", 13.6, 13.6, TT not loaded
   "lane[3].source.mapper.bip_recent[6]$_SDFFE_PP0P_/SI", "lane[3].sink.front.framer.out_data[24]$_SDFF_PP0_/QN", 13.6, 13.6, TT not loaded
   "lane[0].source.member_input.word_data[4]$_SDFF_PP0_/D", "mrx_data0[4]", 13.7, 13.7, TT not loaded
   "lane[2].source.member_input.word_data[42]$_SDFF_PP0_/D", "mrx_data2[42]", 13.8, 13.8, TT not loaded
   "lane[0].sink.buffer.marker_pattern[8]$_SDFF_PP0_/SI", "lane[0].sink.buffer.marker_pattern[144]$_SDFF_PP0_/QN", 13.9, 13.9, TT not loaded
   "lane[1].sink.buffer.marker_pattern[132]$_SDFF_PP0_/SI", "lane[1].sink.buffer.marker_mask[117]$_SDFF_PP0_/QN", 14.0, 14.0, TT not loaded
   "lane[2].sink.buffer.row0[228]$_DFF_P_/SI", "lane[2].sink.buffer.row1[228]$_DFF_P_/QN", 14.3, 14.3, TT not loaded
   "lane[0].sink.buffer.row1[29]$_DFF_P_/SI", "lane[1].sink.buffer.ctx_data_port[34]$_SDFFE_PP0P_/QN", 14.4, 14.4, TT not loaded
   "lane[2].source.mapper.odu_tx_data[96]$_SDFF_PP0_/SI", "lane[2].sink.front.framer.rx_valid$_SDFF_PP0_/QN", 14.6, 14.6, TT not loaded

.. csv-table:: func, FF: signoff's 20 worst hold endpoints (ps)
   :header: "endpoint", "start", "signoff", "view", "ECO session up to R19"

   "lane[3].sink.front.framer.overhead_capture[1].captured[3]$_DFF_P_/SI", "scan_in[7]", -5.9, -5.9, 4.6
   "lane[2].sink.front.framer.window_current[126]$_SDFF_PP0_/SI", "scan_in[8]", 1.6, 1.6, 12.1
   "lane[0].source.fifo.low_half.memory/wdata_in[3]", "lane[0].source.member_input.word_data[3]$_SDFF_PP0_/QN", 2.6, 2.6, 2.6
   "lane[0].source.member_input.word_data[109]$_SDFF_PP0_/D", "mrx_data0[109]", 2.6, 2.6, 5.1
   "lane[0].source.member_input.word_data[3]$_SDFF_PP0_/D", "mrx_data0[3]", 2.8, 2.8, 5.3
   "lane[0].source.member_input.word_data[4]$_SDFF_PP0_/D", "mrx_data0[4]", 3.1, 3.1, 5.6
   "lane[0].source.member_input.word_data[0]$_SDFF_PP0_/D", "mrx_data0[0]", 3.1, 3.1, 5.6
   "lane[0].source.member_input.word_data[47]$_SDFF_PP0_/D", "mrx_data0[47]", 3.8, 3.8, 6.3
   "lane[0].source.member_input.word_data[6]$_SDFF_PP0_/D", "mrx_data0[6]", 4.0, 4.0, 6.5
   "lane[2].source.member_input.word_data[42]$_SDFF_PP0_/D", "mrx_data2[42]", 4.0, 4.0, 5.8
   "lane[3].source.member_input.word_data[16]$_SDFF_PP0_/D", "mrx_data3[16]", 4.3, 4.3, 8.5
   "lane[0].source.member_input.word_data[5]$_SDFF_PP0_/D", "mrx_data0[5]", 4.7, 4.7, 7.2
   "lane[0].source.member_input.word_data[1]$_SDFF_PP0_/D", "mrx_data0[1]", 4.7, 4.7, 7.2
   "lane[0].sink.front.marker_detect.out_data[34]$_SDFF_PP0_/D", "lane[0].sink.front.marker_detect.stage_data[34]$_SDFF_PP0_/QN", 5.0, 5.0, 5.0
   "lane[0].source.member_input.word_data[61]$_SDFF_PP0_/D", "mrx_data0[61]", 5.1, 5.1, 7.6
   "lane[0].sink.buffer.marker_pattern[8]$_SDFF_PP0_/SI", "lane[0].sink.buffer.marker_pattern[144]$_SDFF_PP0_/QN", 5.1, 5.1, 5.1
   "lane[1].sink.front.framer.oa2_current[7]$_SDFF_PP0_/D", "lane[1].sink.front.framer.rx_data[63]$_SDFF_PP0_/QN", 5.2, 5.2, 5.2
   "lane[2].sink.rate_loop.proportional[29]$_SDFF_PP0_/SI", "lane[2].sink.rate_loop.step[34]$_SDFF_PP0_/QN", 5.3, 5.3, 5.3
   "lane[0].sink.buffer.memory.memory/wd_in[243]", "lane[0].sink.buffer.odd_word[115]$_DFF_P_/QN", 5.3, 5.3, 5.3
   "registers.lane[0].source_kp[1]$_DFF_P_/SI", "registers.lane[0].events[4]$_SDFF_PP0_/QN", 5.3, 5.3, 5.3

.. csv-table:: shift, TT: signoff's 20 worst hold endpoints (ps)
   :header: "endpoint", "start", "signoff", "view", "ECO session up to R19"

   "lane[3].sink.front.framer.overhead_capture[1].captured[3]$_DFF_P_/SI", "scan_in[7]", -1.6, -1.6, shift not timed
   "lane[2].sink.front.framer.window_current[126]$_SDFF_PP0_/SI", "scan_in[8]", 5.8, 5.8, shift not timed
   "lane[1].sink.buffer.row1[100]$_DFF_P_/SI", "lane[1].sink.buffer.row0[100]$_DFF_P_/QN", 9.3, 9.3, shift not timed
   "lane[1].sink.buffer.row1[82]$_DFF_P_/SI", "lane[1].sink.buffer.row0[82]$_DFF_P_/QN", 9.3, 9.3, shift not timed
   "lane[1].sink.buffer.marker_pattern[155]$_SDFF_PP0_/SI", "lane[1].sink.buffer.marker_mask[6]$_SDFF_PP0_/QN", 11.7, 11.7, shift not timed
   "registers.lane[0].source_kp[1]$_DFF_P_/SI", "registers.lane[0].events[4]$_SDFF_PP0_/QN", 11.8, 11.8, shift not timed
   "lane[2].sink.delayed_data[97]$_SDFF_PP0_/SI", "lane[2].sink.front.marker_detect.out_data[118]$_SDFF_PP0_/QN", 12.1, 12.1, shift not timed
   "lane[2].sink.delayed_data[53]$_SDFF_PP0_/SI", "lane[2].sink.buffer.even_word[59]$_DFF_P_/QN", 12.2, 12.2, shift not timed
   "lane[2].source.member_input.word_data[115]$_SDFF_PP0_/SI", "scan_in[2]", 12.8, 12.8, shift not timed
   "registers.lane[2].sink_kp[0]$_DFF_P_/SI", "lane[2].source.rate_loop.correction[11]$_SDFF_PP0_/QN", 13.0, 13.0, shift not timed
   "lane[0].source.member_input.word_data[3]$_SDFF_PP0_/D", "mrx_data0[3]", 13.3, 13.3, shift not timed
   "lane[0].source.member_input.word_data[0]$_SDFF_PP0_/D", "mrx_data0[0]", 13.6, 13.6, shift not timed
   "lane[3].source.mapper.bip_recent[6]$_SDFFE_PP0P_/SI", "lane[3].sink.front.framer.out_data[24]$_SDFF_PP0_/QN", 13.6, 13.6, shift not timed
   "lane[0].source.member_input.word_data[4]$_SDFF_PP0_/D", "mrx_data0[4]", 13.7, 13.7, shift not timed
   "lane[2].source.member_input.word_data[42]$_SDFF_PP0_/D", "mrx_data2[42]", 13.8, 13.8, shift not timed
   "lane[0].sink.buffer.marker_pattern[8]$_SDFF_PP0_/SI", "lane[0].sink.buffer.marker_pattern[144]$_SDFF_PP0_/QN", 13.9, 13.9, shift not timed
   "lane[1].sink.buffer.marker_pattern[132]$_SDFF_PP0_/SI", "lane[1].sink.buffer.marker_mask[117]$_SDFF_PP0_/QN", 14.0, 14.0, shift not timed
   "lane[2].sink.buffer.row0[228]$_DFF_P_/SI", "lane[2].sink.buffer.row1[228]$_DFF_P_/QN", 14.3, 14.3, shift not timed
   "lane[0].sink.buffer.row1[29]$_DFF_P_/SI", "lane[1].sink.buffer.ctx_data_port[34]$_SDFFE_PP0P_/QN", 14.4, 14.4, shift not timed
   "lane[2].source.mapper.odu_tx_data[96]$_SDFF_PP0_/SI", "lane[2].sink.front.framer.rx_valid$_SDFF_PP0_/QN", 14.6, 14.6, shift not timed

.. csv-table:: shift, FF: signoff's 20 worst hold endpoints (ps)
   :header: "endpoint", "start", "signoff", "view", "ECO session up to R19"

   "lane[3].sink.front.framer.overhead_capture[1].captured[3]$_DFF_P_/SI", "scan_in[7]", -5.9, -5.9, shift not timed
   "lane[2].sink.front.framer.window_current[126]$_SDFF_PP0_/SI", "scan_in[8]", 1.6, 1.6, shift not timed
   "lane[0].source.fifo.low_half.memory/wdata_in[3]", "lane[0].source.member_input.word_data[3]$_SDFF_PP0_/QN", 2.6, 2.6, shift not timed
   "lane[0].source.member_input.word_data[109]$_SDFF_PP0_/D", "mrx_data0[109]", 2.6, 2.6, shift not timed
   "lane[0].source.member_input.word_data[3]$_SDFF_PP0_/D", "mrx_data0[3]", 2.8, 2.8, shift not timed
   "lane[0].source.member_input.word_data[4]$_SDFF_PP0_/D", "mrx_data0[4]", 3.1, 3.1, shift not timed
   "lane[0].source.member_input.word_data[0]$_SDFF_PP0_/D", "mrx_data0[0]", 3.1, 3.1, shift not timed
   "lane[0].source.member_input.word_data[47]$_SDFF_PP0_/D", "mrx_data0[47]", 3.8, 3.8, shift not timed
   "lane[0].source.member_input.word_data[6]$_SDFF_PP0_/D", "mrx_data0[6]", 4.0, 4.0, shift not timed
   "lane[2].source.member_input.word_data[42]$_SDFF_PP0_/D", "mrx_data2[42]", 4.0, 4.0, shift not timed
   "lane[3].source.member_input.word_data[16]$_SDFF_PP0_/D", "mrx_data3[16]", 4.3, 4.3, shift not timed
   "lane[0].source.member_input.word_data[5]$_SDFF_PP0_/D", "mrx_data0[5]", 4.7, 4.7, shift not timed
   "lane[0].source.member_input.word_data[1]$_SDFF_PP0_/D", "mrx_data0[1]", 4.7, 4.7, shift not timed
   "lane[0].sink.front.marker_detect.out_data[34]$_SDFF_PP0_/D", "lane[0].sink.front.marker_detect.stage_data[34]$_SDFF_PP0_/QN", 5.0, 5.0, shift not timed
   "lane[0].source.member_input.word_data[61]$_SDFF_PP0_/D", "mrx_data0[61]", 5.1, 5.1, shift not timed
   "lane[0].sink.buffer.marker_pattern[8]$_SDFF_PP0_/SI", "lane[0].sink.buffer.marker_pattern[144]$_SDFF_PP0_/QN", 5.1, 5.1, shift not timed
   "lane[1].sink.front.framer.oa2_current[7]$_SDFF_PP0_/D", "lane[1].sink.front.framer.rx_data[63]$_SDFF_PP0_/QN", 5.2, 5.2, shift not timed
   "lane[2].sink.rate_loop.proportional[29]$_SDFF_PP0_/SI", "lane[2].sink.rate_loop.step[34]$_SDFF_PP0_/QN", 5.3, 5.3, shift not timed
   "lane[0].sink.buffer.memory.memory/wd_in[243]", "lane[0].sink.buffer.odd_word[115]$_DFF_P_/QN", 5.3, 5.3, shift not timed
   "registers.lane[0].source_kp[1]$_DFF_P_/SI", "registers.lane[0].events[4]$_SDFF_PP0_/QN", 5.3, 5.3, shift not timed


The ECO stage as changed
------------------------

The ECO now extracts the routed database, runs the six views (func and shift at SS, TT and FF)
side by side, each in a session of its own with one corner and the parasitics read before the SDC,
and reads the same parasitics for all three corners before the SDC in its repair session. Inputs
under the 5 ps hold margin in any view get delay cells at the port side. After routing it extracts
again and runs the six views on the ECO'd database.

.. code-block:: text

   ECO: timing of the repair session before the ECO
   Corner slow setup WNS    -6.2 ps TNS      -6.2 ps   hold WNS     0.0 ps TNS       0.0 ps
   Corner typ  setup WNS     0.0 ps TNS       0.0 ps   hold WNS    -1.1 ps TNS      -1.1 ps
   Corner fast setup WNS     0.0 ps TNS       0.0 ps   hold WNS    -6.1 ps TNS      -6.1 ps
   ECO: views of eco_before (worst setup and hold in ps, pins over their slew limit)
   ECO:   func  slow setup    -6.2  hold     3.0  slew misses 0
   ECO:   func  typ  setup   127.4  hold    -1.0  slew misses 0
   ECO:   func  fast setup   190.4  hold    -5.9  slew misses 0
   ECO:   shift slow setup  4275.6  hold     3.0  slew misses 0
   ECO:   shift typ  setup  4384.8  hold    -1.0  slew misses 0
   ECO:   shift fast setup  4447.8  hold    -5.9  slew misses 0
   ECO: 14 input ports under the hold margin of 5.0 ps in some view
   ECO: input scan_in[7]       hold   -5.9 ps in the views, 1 delay cells at the port,  15.6 ps more hold and setup  265.7 ps here
   ECO: input scan_in[8]       hold    1.6 ps in the views, 1 delay cells at the port,  14.6 ps more hold and setup  256.9 ps here
   ECO: input mrx_data0[119]   hold    0.6 ps in the views, 1 delay cells at the port,  23.7 ps more hold and setup  458.8 ps here
   ECO: 14 delay cells at 14 input ports

The repair session, which now reads the parasitics first, read -6.1 ps at FF and -1.1 ps at TT,
within 0.5 ps of signoff's -5.9 and -1.6 ps. The other eleven inputs under the margin are
member-0, member-2 and member-3 data inputs at 2.0 to 4.7 ps. Each took one HB1 cell, which gave
13.5 to 25.3 ps of hold in the session.

FF tree slew above SS
---------------------

R19's own clock check read the worst core_clk tree pin at 84.8 ps at SS and 87.7 ps at FF, on the
same pin, clkbuf_leaf_27_core_clk_regs/A. Its net, clknet_5_16__leaf_core_clk_regs, runs from a
BUFx16f at (36, 175) um to seven leaf buffers up to 50 um away at the west edge. Read in one-corner
sessions on R19's extraction:

.. list-table::
   :header-rows: 1

   * - corner
     - driver output slew (ps)
     - leaf buffer input capacitance (fF)
     - net capacitance, pins and wire (fF)
     - slew at clkbuf_leaf_27 (ps)
   * - SS
     - 28.0
     - 1.72 to 2.34
     - 27.4 to 31.8
     - 84.8
   * - FF
     - 9.2
     - 2.21 to 2.83
     - 30.9 to 35.4
     - 87.7

The wire's resistance and capacitance are the same at every corner, since ASAP7 has one set of
extraction rules. The slew at the far loads is set by the wire's RC, not by the driver, and the FF
library gives the BUFx16f input 28% more capacitance than the SS library. The larger load on the
same wire makes the far pins slower at FF although the driver is three times faster. The check
measures what the timer computes; nothing is wrong in it.

After the route of the 71 new cells (14 at the inputs, the rest from the design and hold repairs) the ECO left no
route violation, and its six views of the ECO'd database read:

.. code-block:: text

   ECO:   func  slow setup    15.4  hold    16.4  slew misses 0
   ECO:   func  typ  setup   127.4  hold     9.3  slew misses 0
   ECO:   func  fast setup   190.4  hold     2.6  slew misses 0
   ECO:   shift slow setup  4275.6  hold    16.4  slew misses 0
   ECO:   shift typ  setup  4384.8  hold     9.3  slew misses 0
   ECO:   shift fast setup  4447.8  hold     2.6  slew misses 0
   ECO: after the ECO, worst of the views: setup 15.4 ps, hold 2.6 ps, 0 slew misses

The worst hold, 2.6 ps at FF, is the register-file write data lane[0].source.fifo.low_half.memory
wdata_in[3] from its member-input register, as in R19. scan_in[7] is at +7.3 ps at FF and +17.6 ps
at TT, every input at +5.2 ps or more.

signoff on the trial
--------------------

The final stage wrote the trial's GDS, and ``signoff run signoff/fiddlehead_bmp.toml --only timing``
with its own --out, in a copy of the working tree whose build folder is the trial's, gave SIGNOFF
PARTIAL with all eight timing groups passed: slack 36 of 36, clocks 40 of 40, electrical, corners,
parasitics, sdc, constrained and exceptions. Its figures: setup 15.352 ps, hold 2.556 ps,
77,836 timed endpoints. The ECO's views against signoff's figures on this one database
(``flow/timing_table.py agreement``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, ECO view (ps)
     - setup, signoff (ps)
     - hold, ECO view (ps)
     - hold, signoff (ps)
     - slew misses, ECO view
   * - func, SS
     - 15.4
     - 15.4
     - 16.4
     - 16.4
     - 0
   * - func, TT
     - 127.4
     - 127.4
     - 9.3
     - 9.3
     - 0
   * - func, FF
     - 190.4
     - 190.4
     - 2.6
     - 2.6
     - 0
   * - shift, SS
     - 4275.6
     - 4275.6
     - 16.4
     - 16.4
     - 0
   * - shift, TT
     - 4384.8
     - 4384.8
     - 9.3
     - 9.3
     - 0
   * - shift, FF
     - 4447.8
     - 4447.8
     - 2.6
     - 2.6
     - 0

Over every timed input, the views' hold slack at TT and FF in both modes equals signoff's
per-endpoint slack wherever an endpoint's worst path starts at that input (4,392 pairs), within
0.1 ps of rounding.
