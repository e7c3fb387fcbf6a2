R10 make signoff from a clean checkout: the run of record
=========================================================

``make signoff SIGNOFF_FLAGS=--record ECO_REPAIR=0`` in a fresh clone with an
empty build folder, 8 threads a stage, from synthesis to GDS, the hand-off
views, ``signoff run`` on the whole configuration and the project's own
checks. The run was started at commit 4119127 and went on in the same clone
and build folder as later commits landed; each stage ran from the inputs
that its digest records, and those equal commit bf8f8a9's:

- synthesis, floorplan, power grid, scan and placement at 4119127;
- the clock tree and route stages from d6eea0c (pulled during placement,
  before the clock-tree stage began: only HB cells barred from the design
  and setup repairs);
- the ECO stage from 00a740f. Its incremental route left 13 shorts between
  rerouted nets and their neighbours after all router iterations (the first
  attempt had stopped at DRT-1231 and was routed again with that net
  unrouted). Since the routed database already met setup and hold on
  extracted parasitics, the run went on with ECO_REPAIR=0, which passes the
  routed database on unchanged (d98af91);
- the hand-off views from bf8f8a9, after write_timing_model refused the
  -corner flag; then ``signoff run`` and the own checks.

Stages
------

.. code-block:: text

   Placement   WNS -0.92 ps, TNS -1.22 ps at SS (ideal clocks), 54% utilization
   Clock tree  core_clk 17083 registers, insertion 267.1 to 332.3 ps, skew 65.2 ps (placement parasitics)
               repair_design: 1409 buffers on scan_en and test_mode; hold repair 8299 HB4 cells (5.7% of cell area)
               after repair: setup -1.0 ps (SS), hold 0.0 (FF)
   Route       global route overflow 0, 972,663 um
               at global route: setup -45.8 ps, TNS -1361 ps (SS); hold -5.5 ps (FF)
               repair at global route: 4 slew buffers, 23 cells resized, 4069 hold buffers
               after repair: setup -12.9 ps (1 endpoint, SS), hold 0.0
               detailed route 33 minutes, 0 violations
               extracted (own session): setup 0.0, hold 0.0 at SS and FF, scan enable free
               core_clk insertion 268.9 to 345.2 ps, skew 76.2 ps; member clocks 7.4 to 22.0 ps; reg_clk 6.8 ps
   ECO         before: setup 0.0, hold 0.0 at SS and FF; 13 pins over 320 ps of slew (by up to 7.3 ps) with test_mode free
               5 new cells, 1 resized, 10 nets rerouted: 13 shorts left, stage failed; run continued with ECO_REPAIR=0
   GDS         175.8 MB, kit cell GDS merged, SRAMs abstract

Sign-off
--------

``signoff run signoff/fiddlehead_bmp.toml --record`` inside make signoff, on
the final database and GDS of this run. The clone has no locked limits beside
it, so lock printed N/A there; ``signoff lock`` in the repository gives LOCK
PASS.

.. code-block:: text

   PASS  design 14/14, bench 20/20, coverage 3/3, mutants 2/2, gatesim 24/24
   PASS  size 2/2, equiv 6/6, rtl 6/6, structure 6/6, crossings 10/10
   PASS  placement 4/4, macros 11/11, grid 7/7, routing 5/5, power 8/8, drc 3/3, lvs 7/7
   PASS  corners 11/11, parasitics 3/3, slack 36/36, clocks 40/40, sdc 25/25, constrained 19/19, exceptions 3/3
   PASS  goals 2/2
   FAIL  ir           0 of 2 items passed
     fail drop/VDD: 3.7001 % (at most 3), 25.9 mV at lane[0].source.fifo.high_half.memory (5.26, 229.92)
     fail drop/VSS: 3.6369 % (at most 3), 25.5 mV at lane[2].source.fifo.high_half.memory (5.26, 100.32)
   FAIL  electrical   9 of 13 items passed
     fail slew/func/SS: 1 pins over; worst _111783_/C 0.3229 ns (at most 0.32)
     fail slew/func/FF: 12 pins over; worst _116722_/A 0.3273 ns (at most 0.32), _116723_/A1 0.3272 ns (at most 0.32)
     fail slew/shift/SS and slew/shift/FF: the same pins
   N/A   lock (no locked files beside the clone), frozen, antenna, rebuilt, levels, faults
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=85428 die_area_um2=49547 core_area_um2=48577 cell_area_um2=15290
            wire_length_um=7.9467e+05 power_mw=166.48 setup_slack_ns=0.00492 hold_slack_ns=0.001646
   SIGNOFF FAIL fiddlehead_bmp (not signed off): 25 passed; failed: ir, electrical

Slack by mode and corner (ns): setup func SS 0.0049, TT 0.1627, FF 0.2206;
hold func SS 0.0158, TT 0.0087, FF 0.0016; shift the same for hold, setup
4.32 and more. Clock figures: core_clk latency 293.5 ps at SS, skew 69.3 ps,
port skew 42.5 ps, clock slew 55.6 ps. Power 166.5 mW: macros 111.7 (Liberty
and the specification's 8 and 3 mW), internal 87.0, switching 21.7, clock
15.6, leakage 1.8.

Worst setup path, func SS (+4.9 ps): the skew buffer's read loop, from the
SRAM's clock through rd_out[231], the marker compare and the read-address
select back to addr_in[0] of the same SRAM, whose clock is scheduled 52 ps
early (see doc/offsets.rst).

.. code-block:: text

   0.2633 ^ lane[0].sink.buffer.memory.memory/clk (fakeram7_256x256)
   0.5031 v lane[0].sink.buffer.memory.memory/rd_out[231]
   0.5840 ^ _088703_/Y (XOR2x2_ASAP7_75t_R)
   0.6979 v _088715_/Y (OR4x1_ASAP7_75t_SL)
   0.8574 v _088914_/Y (OR5x1_ASAP7_75t_SL)
   0.9897 v _088917_/Y (INVx1_ASAP7_75t_SL)
   1.1166 ^ lane[0].sink.buffer.memory.memory/addr_in[0]
   1.1215   data required time (setup 55.0 ps, uncertainty 28.0 ps, CRPR 35.8 ps)
   0.0049   slack (MET)

Worst hold path listed first at FF (+2.3 ps; +1.6 ps is the worst over all
groups): lane[1].sink.rate_loop.increment_high[10] to increment_high[11],
core_clk, in both modes.

Both misses are the ones R10's own stages foresaw. The slew pins are the ones
the ECO's design repair buffered before its route failed; the drop sits at the
register files on the west edge, 28 um beyond the outermost bump column of a
checkerboard centred on the core, where the macros' 111.7 mW concentrates.

Own checks
----------

``make own-checks`` inside make signoff, after ``make offset-table`` had written
doc/offsets.rst from this run's final database (the table is generated, so the
check compares the committed page with the database).

.. code-block:: text

   PASS four_state  all 14 control outputs known in every cycle after reset
   PASS cells SLVT share 7.08% (limit 35%), 7067 of 99798 cells
   PASS cells hold-buffer area 8.56% (limit 10%), 12827 buffers, 1309.1 of 15289.8 um2
   FAIL cells utilization 58.71% (target 56 +- 2), 28521.4 of 48576.7 um2
   PASS cells core aspect 1.4004 (target 1.4 +- 0.02), 186.25 x 260.82 um
   PASS scan_shift chained flops 17862 of 17862; 16 chains, 0 mismatches (11 x 1553 core_clk flops)
   PASS clock_tree SS/func core_clk skew 76.2 ps (limit 80), insertion 345.2 ps (limit 350)
   PASS clock_tree FF/func core_clk skew 55.9 ps, insertion 251.0 ps; shift mode the same
   PASS clock_tree member clocks skew 8.7 to 27.5 ps, reg_clk 7.1 ps; no port register among offset sinks
   PASS clock_tree offsets at SS: skew-buffer SRAMs 51 to 94 ps early (limit 150)
   PASS offset_table doc/offsets.rst matches build/flow/final.odb (21 entries)
   own-checks: failed: check-cells
   signoff exit 1, own checks exit 2

Utilization misses its target because the route stage's hold repair, at a
15 ps margin on global-route parasitics, added 4,069 hold cells to the clock
tree's 8,299; placement had left 54%. core_clk skew and insertion at SS are
within 4 and 5 ps of their limits.
