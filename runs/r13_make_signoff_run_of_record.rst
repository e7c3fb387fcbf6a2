R13 make signoff from a clean checkout at one commit: the run of record
======================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 6bb2528
with an empty build folder and an empty HOME, 8 threads a stage, not updated
during the run: synthesis to GDS with the ECO stage on, the hand-off views,
``signoff run`` on the whole configuration and the project's own checks. It
ran from 16:24 to 18:59 (2 h 35 min). Two earlier starts of the same run were
stopped at the clock-tree stage (R12's gate balance fix and the leaf trim came
in between). Later commits change no stage input; they add documents, the
generated tables of this run and the pending list.

This is the first run on the RTL with second review case 2 fixed (46879fa), a
change after the freeze.

Stages
------

.. code-block:: text

   Floorplan   cells 13273 um2 (scan netlist), macros 13045 um2, core 188.89 x 264.33 um, 56.4% with 14% growth
   Placement   WNS -18.48 ps (SS, ideal clocks, reg_clk port register to the register file's address); 53% placed
   Clock tree  core_clk tree built 256.2 to 368.8 ps; gates balanced 280.2 to 363.0 ps; leaves trimmed 298.1 to 345.8 ps, skew 47.7 ps
               scan order by clock leaf: 10115 leaf changes along the chains before, 1255 after
               hold repair (5 ps margin) 2670 HB4 cells, 272.5 um2 (1.9% of cell area); after repair setup -4.3 ps (SS), hold 0.0
   Route       global route overflow 0, 988,843 um; at global route setup -37.6 ps (SS), hold -5.6 ps (FF)
               repair: 35 slew buffers on 19 nets, 87 cells resized, 368 hold buffers (8 ps margin); then setup and hold 0.0
               detailed route 26 minutes, 0 violations, 21.6 GB peak, 813,457 um
               extracted: setup -7.2 ps (SS), hold -9.0 ps (FF); core_clk 305.2 to 366.1 ps, skew 60.9 ps
   ECO         before: setup -7.2, hold -9.0, 1 slew pin with test_mode free
               37 new cells, 2 resized, 45 nets rerouted; route round 1 clean (0 violations)
               after, extracted: setup 0.0, hold 0.0 at SS and FF, 0 slew pins
   Hand-off    four Liberty views, two SPEF, LEF, netlist, GDS, two SDC and the pin table; check 44 of 44

Hold cells by endpoint class, from the stage reports:

.. list-table::
   :header-rows: 1

   * - Class
     - R10 routed
     - R13 tree stage
     - R13 routed
     - R13 after the ECO
   * - Scan shift, into SI
     - 9,743
     - 619
     - 746
     - 753
   * - core_clk registers
     - 1,336
     - 1,326
     - 1,478
     - 1,501
   * - Memory inputs
     - 614
     - 321
     - 332
     - 338
   * - Member-clock registers
     - 466
     - 345
     - 409
     - 410
   * - reg_clk registers
     - 43
     - 12
     - 19
     - 19
   * - Several kinds
     - 625
     - 47
     - 54
     - 54
   * - Total
     - 12,827
     - 2,670
     - 3,038
     - 3,075

Sign-off
--------

.. code-block:: text

   PASS  size, structure, design 14/14, bench 20/20, equiv 6/6, coverage 3/3, crossings 10/10, mutants 2/2
   PASS  placement 4/4, grid 7/7, lvs 7/7, parasitics 3/3, corners 11/11, slack 36/36, macros 11/11
   PASS  power 8/8, drc 3/3 (108 of 540 windows), rtl 6/6, gatesim 24/24, constrained 19/19
   PASS  exceptions 3/3, sdc 25/25, routing 5/5, goals 3/3
   FAIL  electrical   13 of 17: the four slew rows of signoff/pending, with nothing failing under them
   FAIL  ir           2 of 4: the two drop rows of signoff/pending, with nothing failing under them
   FAIL  clocks       38 of 40
     fail slew/func/TT: 83.664 ps (at most 60), lane[0].source.mapper.odu_tx_data[44]$_SDFF_PP0_/CLK; 4 of 17983 pins over
     fail slew/shift/TT: the same pins
   SIGNOFF FAIL fiddlehead_bmp (not signed off): 24 passed; failed: ir, clocks, electrical

Slew and IR drop, R10's two misses, are closed: the worst data slew is
314.2 ps at SS and 294.5 ps at FF against 320 ps, and the drop is 2.30%
(16.1 mV) on VDD and 2.71% (19.0 mV) on VSS against 3%. Their pending rows,
left from R10, made the two groups fail, and are removed now. The new miss is
the clock slew at four register clock pins at TT, over the 60 ps that signoff
holds clock pins to; R10 had none. They are port registers of the mappers,
which the tree builder hangs on long upper clock nets; the leaf trim moves
single registers between such nets and did not check the slew of the net it
chose. That is listed in signoff/pending.

Worst paths (signoff's reports, by slack):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - Slack
     - Path
   * - func, SS
     - setup
     - +6.9 ps
     - registers.access_addr[1] to registers.member_stage[86]
   * - func, FF
     - hold
     - +3.6 ps
     - mrx_data1[5] to lane[1].source.member_input.word_data[5]
   * - func, SS
     - hold
     - +18.5 ps
     - scan_in[2] to lane[2].source.member_input.word_data[115]
   * - func, FF
     - setup
     - +207.3 ps
     - lane[0].sink.buffer.ctx_data_port[46] to scan_out[12]
   * - shift, SS and FF
     - hold
     - +18.5 ps and +3.6 ps
     - the same paths as in func
   * - shift, SS and FF
     - setup
     - +4,321.7 ps and +4,464.7 ps
     - lane[0].sink.buffer.ctx_data_port[46] to scan_out[12]

runs/signoff.csv holds the figures that ``--record`` wrote: power 166.6 mW,
die 50,913.4 um2, core 49,929.8 um2, cell area 14,522.5 um2, 86,588
synthesized cells, 810,277 um of wire.

Own checks
----------

``make own-checks`` inside make signoff. The offset and pin tables were then
written from this run's final database (``make offset-table pin-table`` in
the clone) and checked again against it (``make check-offsets check-pins``).

.. code-block:: text

   PASS four_state  all 14 control outputs known in every cycle after reset
   PASS cells SLVT share 7.10% (limit 35%), 6510 of 91712 cells
   PASS cells hold-buffer area 2.16% (limit 10%), 3075 buffers, 313.8 of 14522.5 um2
   PASS cells utilization 55.59% (target 56 +- 2), 27756.2 of 49929.8 um2
   PASS cells core aspect 1.3994 (target 1.4 +- 0.02), 188.89 x 264.33 um
   PASS scan_shift chained flops 17983 of 17983; chains 0 to 3 of 172, 4 of 91, 5 to 15 of 1564 flops, 0 mismatches
   PASS clock_tree SS/func core_clk skew 60.9 ps (limit 80) over 17210 sinks
   FAIL clock_tree SS/func core_clk insertion 366.1 ps (limit 350) at lane[0].sink.delayed_mark_bit[1]$_SDFF_PP0_/CLK, mean 332.1 ps
   PASS clock_tree FF/func core_clk skew 55.2 ps, insertion 272.4 ps
   PASS clock_tree member clocks skew 13.2 to 34.3 ps, insertion at most 127.7 ps; reg_clk skew 9.8 ps
   PASS clock_tree offsets at SS: skew-buffer SRAMs 71.8 to 132.6 ps early (limit 150); no port register among offset sinks
   PASS handoff_views 44 items, 0 failed
   FAIL offset_table, pin_table: the committed tables were R10's (passed after they were written from this run)

Core_clk insertion is the own check that stays open; see the plan's clock
tree section for the stage-by-stage figures and the remedies not yet tried.

Not run or not checked
----------------------

- The ECO's route rounds in sessions of their own, the fix for the stale
  markers found in R11's ECO trial, are not in the flow: this run's ECO
  routed clean in its first round and did not need them.
- The route and ECO stages set no dont-use list of their own, so their
  repairs could take cells that the earlier stages bar; the cells in the
  final database were not counted by kind.
- DRC ran on 108 of the die's 540 windows, as signoff chooses.
- The SPEF of both corners come from one extraction model.
