R40 release 2.1: the ECO mends the offset record
================================================

R39 (runs/r36_release_2_1_layout_of_record.rst) gave SIGNOFF PASS, and the own check of the
offset record failed on it: lane[1]'s sink NCO accumulator, with no offset made, arrived up to
25.2 ps after the mean of core_clk's balanced sinks, and lane[0]'s sink NCO carry 20.3 ps after
it, against the record's tolerance of 20 ps. R40 runs the ECO's two rounds again on R39's routed
database, with a mend of the offset record in the first round, and every stage after them. The
stages up to detailed routing are R39's (``make handoff`` at bfd19e5): their input digests equal
the head's, and R38 and R39 gave the same figures up to routing from an empty build folder, so a
run of them at the head repeats them, but they were not run again for R40. 8 threads a stage and
14 for the ECO's route rounds, on a 15-core machine, from 14:42 on 2027-01-01.

What moved them
---------------

Read on R39's final database with its extracted parasitics, at SS (probes of the clock tree, not
committed):

- The west region's subtree of core_clk is late at every level. The level-4 net
  clknet_4_2_0_core_clk_regs delivers its clock at -55 ps against the balanced mean, where the
  other level-4 nets deliver it at -63 to -83 ps. Below it, clknet_5_5__leaf_core_clk_regs drives
  20 leaf buffers, against 4 to 16 on the other level-5 nets, and its stage takes 43 ps against 31
  to 39. Its leaf buffers see the clock at -7 to -13 ps, where those of
  clknet_5_16__leaf_core_clk_regs, 30 um north, see it at -25 ps.
- A leaf takes 28 to 32 ps from its input to its registers whatever its load (28 ps with 9
  loads, 30 to 32 with 21 to 26), so every leaf of clknet_5_5 ends 15 to 25 ps late. Lane[1]'s
  accumulator sits on five of them (clknet_leaf_17, 22, 23, 24 and 26), 10 to 25 ps late, and
  lane[0]'s carry on clknet_leaf_28, 20 ps late. Lane[2]'s and lane[3]'s carries and three of
  lane[1]'s accumulator registers sit on clknet_leaf_25 at +14 to +15 ps.
- The tree stage places the offsets that it makes and measures them, but an entry that it does
  not make stays where the balanced tree puts it. On R39's tree-stage database, with the stage's
  own estimate of the wires (clock wires at M5's resistance), lane[1]'s accumulator was already
  +15 to +28 ps and lane[0]'s carry +25 ps against the balanced mean, so the miss comes from the
  tree, not from routing.
- R39's ECO buffer on clknet_1_0_0_core_clk drives lane 2's source, not this subtree; the
  accumulator was 24.8 ps off in R38 before that buffer existed.

The mend
--------

flow/offset_mend.tcl reads the record through the same measure as ``make check-offsets``
(offset_sinks in signoff/checks/session.tcl, where the check now takes it from too). Where one
register of an entry that was not made lies more than 15 ps late, its late registers below one
level net move, in shares along x of up to 20, to BUFx16f leaves of their own, each next to the
nearest pin of a level net of the same tree (buffers alone above it, its loads under 60 ps of
slew, within 60 um, at most two new leaves a net) whose model arrival lies nearest the plan. The
model came from the tries below. Only the first ECO round changes the tree; the second
(ECO_TREE=0) repairs on a tree that no longer moves.

The tries, each the ECO's first round on R39's routed database, read after their route round on
the extracted parasitics:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - try
     - leaves
     - result
   * - first (cbab88f)
     - eight, placed at their registers (up to 8 each) and fed from clknet_5_5 itself
     - clknet_5_5's loads 10 ps later, its worst load slew from 92 to 101 ps; the moved
       registers +23.5 to +31.7 ps, clknet_leaf_25 +24.6 ps; 8 tree pins within 5 ps of the
       clock-path limit (clkbuf_leaf_20_core_clk_regs/A at 101.3 ps); stopped after the round
   * - second (203e0e8)
     - three, placed at their registers (13 each), two fed from clock_clone_net_116503 and one
       from clknet_5_16, 20 to 35 um away; model +3.2 to +4.0 ps
     - each leaf made its feed's stage about 5 ps slower, its input wire added 4.5 ps and 70 to
       80 ps of input slew; registers +17.1 to +19.7 ps on the clone's two leaves and within
       15 ps on clknet_5_16's; hold -12.2 ps at FF; stopped after the round
   * - third (092b95e)
     - two, each a quarter of the way from its feed's nearest pin to its registers (20 on the
       clone, 19 on clknet_5_16); model +4.4 and +5.5 ps
     - within 15 ps on the clone's leaf, +11.8 to +17.0 ps on clknet_5_16's; hold -12.3 ps at
       FF, at lane[1]'s accumulator scan inputs. Its second round gave clknet_leaf_25's three
       accumulator registers a leaf on clknet_5_16 (model +7.9 ps), which made the first leaf
       there +17.3 to +22.5 ps, and left hold at -10.3 ps at FF
   * - R40 (c1262bc)
     - the third try's first round; the second round leaves the tree as it is
     - see below

R40's stages (SS, func)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - stage
     - ended
     - result
   * - synthesis to detailed route
     - R39's
     - R39's databases (bfd19e5), whose stage inputs equal the head's: core_clk skew 77.6 ps at
       SS after routing, 0 detailed-route violations, clock_level_816601/A at 101.0 ps at SS
   * - ECO, first round
     - 17:02 (views 17:09)
     - views before it as R39's (setup +7.9 ps at SS, hold -8.4 ps at FF, the one tree pin at
       101.0 ps). Six nets of the record more than 15 ps off their plan: lane[1]'s accumulator on
       clknet_leaf_22, 23, 24 and 26 (+17.4 to +24.8 ps), lane[0]'s carry on clknet_leaf_28
       (+19.9 ps), and lane[2]'s low read clock on its memory buffer (-15.6 ps, early, not
       mended). The clock-slew buffer as in R39, then two offset leaves: 20 of lane[1]'s
       accumulator registers at (16.7, 119.4) um fed from clock_clone_net_116503 (model +4.4 ps),
       and 18 more with lane[0]'s carry at (35.6, 134.9) um fed from clknet_5_16 (model +5.5 ps).
       75 hold buffers, no setup miss; 78 new cells, 82 nets routed again, 0 violations. Views
       after it: setup +10.3 ps (func, SS), hold -12.3 ps at FF, all at the scan inputs of moved
       accumulator registers, launched by registers of the sink loops (lane[1]'s increment, for
       the worst); the repair session had timed the new leaves without their wires. 0 slew
       misses, no tree pin within 5 ps of the clock-path limit.
       The record: clknet_5_16's leaf +11.8 to +17.0 ps, the clone's leaf within 15 ps,
       clknet_leaf_25's three accumulator registers +14.6 to +15.0 ps. The same as the third try's
       first round, figure for figure
   * - ECO, second round
     - 17:28 (views 17:34)
     - ECO_TREE=0: no change of the tree. 46 hold buffers, no setup miss, 0 violations. Views
       after it: setup +10.3 ps (func, SS), +144.3 (TT), +201.0 (FF), shift +4,301.0 at SS; hold
       +5.0 ps at FF, +13.5 at TT, +24.0 at SS in both modes; 0 slew misses, no tree pin within
       5 ps of the limit; the record's latest sinks +17.1 ps (clknet_5_16's leaf) and +15.1 ps
       (clknet_leaf_25)
   * - final stage
     - 17:41
     - GDS and final database from the second round's database
   * - offset table
     - 17:48
     - ``make offset-table`` wrote doc/offsets.rst from the final database: 28 entries, each
       within 20 ps of its plan at every sink. Lane[1]'s accumulator +14 ps (+10 to +17), the
       carries of lanes 0 to 3 +9, +12, +14 and +14 ps, lane[2]'s low read clock -15 ps; the
       made offsets +25, +43 and +24 ps against plans of +26, +41 and +26. Hold buffers 2.85% of
       the cell area (4,589 cells, 468.4 um2)
   * - hand-off views and picture
     - 17:46 (picture 18:00)
     - the four hand-off views and the pin table written; ``make pin-table`` wrote doc/pins.rst
       (pin order as before, positions on 2.1's outline); ``make picture`` wrote the overview and
       the routed picture from the final database
   * - own checks
     - 18:12, passed
     - ``make own-checks`` with doc/offsets.rst and doc/pins.rst from R40's final database: every
       check passed. check-offsets: 28 entries within 20 ps of their plan at every sink.
       check-clocks: core_clk skew 75.9, 65.2 and 60.1 ps at SS, TT and FF, insertion 309.8 ps at
       SS, tree slew at most 92.3 ps at SS (clkbuf_leaf_20_core_clk/A), 87.3 at TT and 87.6 at
       FF, the made offsets +36.4, +31.2 and +47.3 ps at their latest sink at SS against plans of
       +26, +26 and +41. Hold cells 2.85% of the cell area, utilization 57.78%, aspect 1.4016,
       SLVT 8.38% (8,962 of 106,963 cells), 126 spare groups with every register within
       14.47 um, scan shift through all 16 chains, four-state outputs after reset, and the
       hand-off views (44 items)
   * - sign-off
     - 18:52
     - ``signoff run signoff/fiddlehead_bmp.toml --record -j 8`` from 17:41, beside the hand-off
       views and the own checks: SIGNOFF PASS, 29 groups (not applicable: frozen, antenna,
       rebuilt, levels, record). Setup +10.3 ps at SS (func, lane[0].sink.buffer.change[2] to
       deskew.follow_state), hold +5.0 ps at FF in both modes (lane[1]'s increment to lane[0]'s
       sink NCO carry scan input); electrical 13 of 13, slew/func/SS and slew/shift/SS with 0 pins
       over (worst lane[0].sink.buffer.pattern_gate.gate/ENA, 0.3073 ns against 0.32); IR drop
       2.63% on VDD and 2.57% on VSS; power 171.7 mW on the bench workload; mutants 28 of 30 and
       18 of 20 in control; coverage 98.4% of lines and 98.2% of branches. ``--record`` wrote
       runs/signoff.csv.

The local CI (.ci/run on a clean clone of 67e7c2b with an empty HOME) passed beside the sign-off
run, from 18:20 to 18:49.
