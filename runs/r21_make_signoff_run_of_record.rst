R21 make signoff: the run of record for release 1.0.1
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 698f3f3 with an empty build
folder, an empty HOME and the locked limits beside the clone, 8 threads a stage, started at 14:59
and run from synthesis to its verdict without a stop. The commit holds the ECO of R20: six timing
views in the ECO, the parasitics read before the SDC, delay cells at the inputs under the hold
margin, the shift mode timed with the clock gates' condition taken out of run-time copies of the
sequential libraries. The route stage estimates the tree's wires before it reads the SDC, and the
tree stage writes its chain order to a file of its own.

Stages
------

.. code-block:: text

   Tree        its clock report lines equal R19's: levels into 3 and 4 groups, trim in 6 passes,
               core_clk 243.7 to 295.8 ps, skew 52.0 ps; port registers within 28.6 ps of the mean
   Route       global route overflow 0; setup -25.2 ps and hold -6.7 ps at global route before repair, as R19
               repair at global route: 2 more scan-shift and 35 more member-clock hold cells than R19,
               since the SDC now counts the port budgets from reference registers chosen on the
               estimated tree
               detailed route 0 violations
               extracted: setup -6.8 ps (SS), hold met (FF); core_clk 240.8 to 295.2 ps, skew 54.4 ps
               (R19: 239.9 to 295.2, 55.3); port registers within 32.7 ps of the mean
               Clock slew at SS, tree buffer and gate inputs: worst 83.8 ps at clkbuf_leaf_27_core_clk_regs/A, 0 of 2071 over 100 ps
               Clock slew at FF, tree buffer and gate inputs: worst 86.7 ps at clkbuf_leaf_27_core_clk_regs/A, 0 of 2071 over 100 ps
               Clock slew at TT, clock pins: worst 48.5 ps at lane[0].sink.buffer.row1[195]$_DFF_P_/CLK, 0 of 18003 over 55 ps
   ECO         views before: setup -6.8 ps (func SS), hold +0.6 ps (FF); 3 inputs under the 5 ps margin
               mrx_data0[109] 2.5 ps, mrx_data0[110] 1.2 ps, scan_in[8] 1.3 ps: one HB1 cell each,
               14.6 to 25.1 ps more hold
               67 new cells, 1 resized; round 1 left 0 detailed route violations
               views after: setup +15.1 ps (func SS), hold +5.0 ps (FF), no slew miss, in both modes

.. code-block:: text

   ECO: views of eco_after (worst setup and hold in ps, pins over their slew limit)
   ECO:   func  slow setup    15.1  hold    17.1  slew misses 0
   ECO:   func  typ  setup   150.0  hold     9.9  slew misses 0
   ECO:   func  fast setup   206.6  hold     5.0  slew misses 0
   ECO:   shift slow setup  4307.6  hold    17.1  slew misses 0
   ECO:   shift typ  setup  4407.4  hold     9.9  slew misses 0
   ECO:   shift fast setup  4464.0  hold     5.0  slew misses 0

signoff
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       40 of 40 items passed (slew at TT 48.536 ps; core_clk port registers within 30.2 ps of the mean, limit 47.06)
   PASS  electrical, drc, lvs, ir (2.30% VDD, 2.71% VSS), gatesim 24 of 24, routing, power, mutants, coverage
   figures: setup_slack_ns=0.015119 hold_slack_ns=0.004965 timed_endpoints=77836 synth_cells=86588 cell_area_um2=14503 power_mw=166.45
   SIGNOFF PASS fiddlehead_bmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is met by 15.1 ps at SS (the skew-buffer SRAM's read to its own address, as in R19) and hold
by 5.0 ps at FF (lane 1's framer, register to register), 9.9 ps at TT and 17.1 ps at SS, in both
modes. scan_in[7] is at +36.5 ps at FF: the route stage's hold repair, which now counts the
budgets from registers chosen on the estimated tree, covered it before the ECO. The lock is
compared with the locked limits beside the clone. The power is 166.45 mW on the bench workload.

The ECO's views against signoff's figures on this run's database (``flow/timing_table.py
agreement``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, ECO view (ps)
     - setup, signoff (ps)
     - hold, ECO view (ps)
     - hold, signoff (ps)
     - slew misses, ECO view
   * - func, SS
     - 15.1
     - 15.1
     - 17.1
     - 17.1
     - 0
   * - func, TT
     - 150.0
     - 150.0
     - 9.9
     - 9.9
     - 0
   * - func, FF
     - 206.6
     - 206.6
     - 5.0
     - 5.0
     - 0
   * - shift, SS
     - 4307.6
     - 4307.6
     - 17.1
     - 17.1
     - 0
   * - shift, TT
     - 4407.4
     - 4407.4
     - 9.9
     - 9.9
     - 0
   * - shift, FF
     - 4464.0
     - 4464.0
     - 5.0
     - 5.0
     - 0

Inputs
------

runs/r21_input_hold.csv lists every timed input (1,098) with its hold slack at TT and FF in both
modes from the ECO's views and from signoff's per-endpoint facts (4,388 pairs, equal within
0.1 ps of rounding), and, for the 987 inputs within 50 ps of a miss at FF, the first register, its
branch against the budget's reference register and its exposure. The nearest input is
mrx_data2[53] at +6.0 ps at FF; at TT every input has +16.4 ps or more. 555 of the 987 first
registers sit on a branch later than the reference register at FF, and every one of them has a
late arrival after the reference's early one (up to 49.4 ps, scan_in[14]), which is the class of
the plan's Hold at the input ports. The three inputs that the ECO delayed are at +14.4 ps
(scan_in[8]), +17.9 ps (mrx_data0[110]) and +20.9 ps (mrx_data0[109]) at FF.

Own checks
----------

The own checks of ``make signoff`` all passed except the comparison of the generated offset table:

.. code-block:: text

   PASS core_clk_skew SS/func 54.4 ps (limit 80) over 17212 sinks
   PASS core_clk_insertion SS/func 295.2 ps (limit 350) at lane[0].sink.delayed_data[102]$_SDFF_PP0_/CLK, mean 262.1 ps
   PASS core_clk_tree_slew SS/func 83.8 ps (limit 100) at clkbuf_leaf_27_core_clk_regs/A over 21032 pins
   PASS offset_plan 20 entries within 20 ps of their plan at every sink
   FAIL offset_table doc/offsets.rst differs from build/flow/final.odb (18 lines)
   PASS pin_table doc/pins.rst matches build/flow/final.odb (2289 ports)
   PASS slvt_share 7.06% (limit 35%), 6462 of 91480 cells
   PASS hold_area 1.99% of cell area (limit 10%), 2832 buffers, 288.9 of 14503.0 um2
   PASS barred_cells 0 cells (limit 0)
   PASS utilization 55.55% (target 56 +- 2), 27736.6 of 49929.8 um2
   PASS scan_shift chained flops 17983 of 17983
   own-checks: failed: check-offsets
   signoff exit 0, own checks exit 2

The table comparison read R19's generated table, still committed at the run's commit; the run's
route differs from R19's, so ten achieved offsets moved by 1 or 2 ps, with their slack figures and the
hold-buffer line. Every entry is within 20 ps of its
plan (offset_plan); the nearest is lane 3's low write clock at -17 ps, the read clocks are within
10 ps. The release commit holds the table written from this run's final database, and there the
same checks on this run's database pass:

.. code-block:: text

   PASS offset_plan 20 entries within 20 ps of their plan at every sink
   PASS offset_table doc/offsets.rst matches build/flow/final.odb (21 entries)
   PASS pin_order west edge in member order, members 0, 1, 2, 3 north to south (1136 ports)
   PASS pin_table doc/pins.rst matches build/flow/final.odb (2289 ports)

So the run of record does not have every own check passing in one run. A repeat of the same
flow at the release commit, where the table is this run's, would be needed for that; it was not
run. The clock check (168 items at SS, TT and FF in both modes), four-state outputs, cells, scan
shift through all 16 chains and the hand-off views passed in the run itself.

Against R19
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - R19
     - R21
   * - setup at SS (signoff)
     - +15.4 ps
     - +15.1 ps
   * - hold at FF / TT (signoff)
     - -5.9 / -1.6 ps
     - +5.0 / +9.9 ps
   * - core_clk insertion and skew at SS, routed (own check)
     - 295.2 ps, 55.3 ps
     - 295.2 ps, 54.4 ps
   * - worst tree pin at SS / TT / FF (own check)
     - 84.8 / 84.2 / 87.7 ps
     - 83.8 / 83.2 / 86.7 ps
   * - register clock pins at TT (signoff)
     - 49.1 ps
     - 48.5 ps
   * - hold cells (own check)
     - 2,787, 1.96% of cell area
     - 2,832, 1.99% of cell area
   * - offset table, worst entry against plan
     - -17 ps
     - -17 ps
   * - power, IR drop
     - 166.4 mW, 2.71%
     - 166.45 mW, 2.71%

Release commit
--------------

The release commit adds only documents, the generated tables and pictures, runs/signoff.csv and
the pending list (empty). Its stage input digests, computed by the Makefile's own rules in a
folder that held the run's digest files, equal the run's (first 12 digits):

.. code-block:: text

   synth.inputs 6d909895f3d5 equal      place.inputs ae6043644c9d equal
   floorplan.inputs 9baba5ba224c equal  cts.inputs c5c8bd5dab44 equal
   pdn.inputs fc5e59faaa49 equal        route.inputs 62e267fcebfd equal
   scan.inputs ee8fcf73c21f equal       eco.inputs 3fa9987ba432 equal
                                        final.inputs 9e9bc4905312 equal

Release run
-----------

``signoff run signoff/fiddlehead_bmp.toml --release`` ran at the release commit b88846b in the
project checkout, where the lock is compared, on this run's build, with its own --out:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  record       24 of 24 items passed
   SIGNOFF PASS fiddlehead_bmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars allow nothing open, and nothing is: the locked limits match, and
runs/signoff.csv agrees with the release run's figures. CI passed at b88846b on a clean clone
with an empty HOME (17 min).
