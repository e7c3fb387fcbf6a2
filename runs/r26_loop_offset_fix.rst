R26 release 2.0: the loop offset mended, development run to sign-off
====================================================================

A development run of the 2.0 netlist from the tree stage on, to find and fix the cause of R25's one
miss (lane 2's source-loop increment group 37 ps from its planned offset) before a run of record.
It is not a run of record: the tree stage ran in a build folder of its own from R25's placement
(the same file as a placement from the committed flow, compared by checksum), and its results were
copied into the development checkout's build folder, from which ``make signoff`` went on.

Cause of R25's miss
-------------------

R25 inferred from the tree's structure that the 16 registers of the group on the slow-pin step's
BUFx4 leaf were the late ones. Reading the arrival of every sink of the group on R25's third-tree
database (tree stage, placement parasitics, SS) showed the opposite: the 16 on the BUFx4 leaf sat
at +17 ps, on the plan, and the 32 behind the offset's BUFx2 delay buffers at +31 to +46 ps.

.. list-table:: The group's sinks on R25's tree stage database (SS, against the core_clk mean)
   :header-rows: 1

   * - clock net of the sinks
     - sinks
     - arrival (ps)
   * - clock_leaf_114590 (BUFx4 of the slow-pin step)
     - 16
     - +16.5 to +17.2
   * - six BUFx2 delay buffers of the offset
     - 32
     - +30.7 to +45.7

Two things made them late:

- The offset step counted 20 ps a delay buffer (``round(17.1 / 20)``, one buffer). In front of a
  leaf one buffer adds more. Swapping each of the group's delay buffers through BUFx2, BUFx3, BUFx4,
  BUFx6f, BUFx8 and BUFx12 (SLVT) on that database gave +27 to +48 ps; no single buffer gives
  +17 ps.
- At the offset step itself the group's nets were near the plan: in this run, from the same
  placement and the same first steps, its nets came out -9.0 to +12.9 ps from the plan after
  insertion. The gate balance and the leaf trim then loaded the nets above them, and by the end
  of the stage the group was 15 to 20 ps later against the mean. Routing added up to 8 ps more (R25: +54 ps at the worst sink).

The fix
-------

flow/offsets.tcl measures a loop group's offset instead of counting it in buffers. Each net of the
group's registers takes one delay buffer and is mended against the plan after insertion and again
after the gate balance (flow/cts.tcl), in up to four rounds each. A net more than 20 ps early takes
one more delay buffer. A net more than 10 ps off its plan hangs its first delay buffer on another
net of the same tree: each of the six likeliest within 100 um is timed with the buffer on it, and
the one nearest the plan is kept. A first version chose the tap by its arrival alone, which left out
the new wire's delay and, on a trial on R25's database, swung one net between two taps 17 ps
apart. With the timed choice the same trial brought each of the seven nets within 9 ps of the plan
in its first round (its later rounds were not run to the end). The slow-pin step's
BUFx4 on offset registers now moves to the tap that brings them to the mean plus their plan
(flow/clock_trim.tcl).

Tree stage
----------

.. code-block:: text

   Offsets: lane[2].source.rate_loop.increment, after insertion round 1, 16 registers +12.9 ps against the plan, delay buffer moved to clknet_5_7__leaf_core_clk_regs, -1.4 ps
   Offsets: lane[2].source.rate_loop.increment, after insertion, ... -9.0 to +8.3 ps against the plan of 17.1
   Offsets: lane[2].source.rate_loop.increment, after the balance round 1, 4 registers +27.3 ps against the plan, delay buffer moved to clknet_leaf_22_core_clk_regs, +8.9 ps
   Offsets: lane[2].source.rate_loop.increment, after the balance, ... -2.0 to +8.0 ps against the plan of 17.1
   CTS: clock balance done, 174 delay buffers
   Clock core_clk  registers 17260  insertion 244.0 to 294.6 ps  skew  50.6 ps  (slow corner, late)

After the balance, seven moves in two rounds brought the group's nets from +12.9 to +27.3 ps late
to -2.0 to +8.0 ps from the plan (the table's achieved value at the end of the stage: +22.0 ps on a
plan of +17.1). The group's late sinks had been the latest of core_clk, so the skew at the tree
stage fell from 67.5 ps (R25, third tree) to 50.6 ps and the latest insertion from 311.6 to
294.6 ps. The mending took about 14 minutes of the stage (18:31 to 18:45), most of it in the timed
trials.

Hold repair added 1,933 HB4xp67 cells (197.3 um2, 1.3% of the cell area) and the stage ended with
7.8% of the cells SLVT (7,200 of 92,834).

First chain: route, ECO and sign-off
------------------------------------

``make signoff`` in the development checkout went on from that tree (commit 3a942c0).

Global route: no overflow, 999,262 um of wire. Detailed route: no violations. Two misses came out
of the routed database that R25's third tree did not have:

.. code-block:: text

   Route: timing on extracted parasitics
   Corner slow setup WNS   -23.9 ps TNS     -35.4 ps   hold WNS     0.0 ps TNS       0.0 ps
   Clock slew at FF, tree buffer and gate inputs: worst 101.0 ps at clkbuf_leaf_31_core_clk_regs/A, 1 of 2152 over 100 ps

- Setup: the worst path runs from lane 2's marker detector (``held_start[3]``, an SDFHx1 whose
  output edge is 180 ps at SS) through a 27-load OR3x4 and a 50-load buffer to ``stage_first[11]``,
  904 ps of logic. Global route timing after its repair met setup with the route stage's 20 ps
  margin; the extracted parasitics missed it by 23.9 ps. The ECO stage's setup repair then
  reported no violation (``RSZ-0098 No setup violations found``), and after the ECO's 98 new cells
  (95 of them hold cells) and their rerouting setup was -28.8 ps. A trial on that routed database showed why: after
  ``global_route -start_incremental`` the repair times the wires from its own estimates, not from
  the extracted parasitics that the session had read. With the extracted parasitics read again
  after the incremental route starts, the repair found the 6 failing endpoints and resized a cell
  on the path. Without the incremental route, the same repair stopped on signal 11. flow/eco.tcl
  now reads the extracted parasitics again at that point (commit 2664aa8).
- Tree slew: every one of the five slowest tree pins is a load of
  ``clknet_5_16__leaf_core_clk_regs``: a BUFx16f at one corner driving nine leaf BUFx16f over 30 x
  42 um, 81.1 ps at SS at the tree stage in both R25 and this run. Routed it was 87.5 ps at SS and
  90.2 ps at FF in R25 and 95.9 ps at SS and 101.0 ps at FF here, over the SDC's 100 ps. The tree
  stage now gives such a register-tree net a copy of its driver for the half of its loads farther
  from it, on the driver's own input net, so that no level is added (commit 6d40925). A loop
  offset's delay buffer also takes no tap whose loads would pass 70 ps, since the first mend took
  ``clknet_5_7__leaf_core_clk_regs`` from 65 to 71 ps.

The ECO ended at setup -28.8 ps and hold +5.1 ps as the worst of the six views, with no slew miss,
and ``signoff run`` on that database failed only the slack group:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.028758 ns (at least 0), lane[2].sink.front.marker_detect.held_start[3]$_SDFF_PP0_/QN to lane[2].sink.front.marker_detect.stage_first[11]$_SDFF_PP0_/D; 7 of 37853 endpoints miss, by 0.08727 ns in all

The other 28 groups passed on that database, among them the ones that had not run on any 2.0
database before: clocks (40 of 40), routing (5 of 5), goals (3 of 3), faults (5 of 5) and record
(23 of 24, its one miss the setup slack). levels is not applicable. The own checks failed three
targets:

- check-clocks: the tree slew above, 101.0 ps at FF in both modes.
- check-offsets: doc/offsets.rst was R25's table, not this database's. The group's worst sink was
  at +27.1 ps against its +17 ps plan, within the 20 ps tolerance.
- check-handoff: the latency views counted the 116 spare flops, whose clock pins are tied off, as
  register clock pins on no clock (``18051 of 18167 register clock pins on a clock, 116 on
  none``). The hand-off views now count tied spare flops apart
  (``registers 18167 spares 116 unclocked 0``), and the check wants every other register clock
  pin on a clock (commit 5a49363). It passed on this run's views with that line written in and
  failed with the spares written as unclocked. flow/handoff.tcl with the change wrote that line on
  this run's final database (slow corner, func mode).

Second chain (commit 6d40925, ECO of 2664aa8)
---------------------------------------------

The tree stage with the clone and the tap slew limit ran from the same placement in a build folder
of its own, and route, ECO and the final stage followed in it (flow/route.tcl, flow/eco.tcl and
flow/final.tcl with FLOW_BUILD set to that folder).

.. code-block:: text

   CTS: clknet_5_16__leaf_core_clk_regs at 81.1 ps at SS, 7 of its 9 loads behind a copy of its driver
   Clock core_clk  registers 17260  insertion 244.0 to 294.7 ps  skew  50.6 ps  (slow corner, late)
   Route: global route overflow 0
   Route: 0 detailed route violations
   Corner slow setup WNS    -3.1 ps TNS      -3.1 ps   hold WNS     0.0 ps TNS       0.0 ps
   Clock slew at SS, tree buffer and gate inputs: worst 71.0 ps at clkbuf_leaf_21_core_clk_regs/A, 0 of 2150 over 100 ps
   Clock slew at FF, tree buffer and gate inputs: worst 67.9 ps at clkbuf_leaf_21_core_clk_regs/A, 0 of 2150 over 100 ps
   ECO: views of eco_before: func slow setup -3.1, func fast hold 0.7 (ps)
   ECO: 108 new cells, 1 moved or resized
   ECO: round 1 left 0 detailed route violations on 0 nets
   ECO: after the ECO, worst of the views: setup 8.2 ps, hold 5.0 ps, 0 slew misses

At the tree stage the offset table gave the group +17.5 ps on its +17.1 ps plan. Global route
wire was 999,655 um. The worst routed tree slew fell from 101.0 to 67.9 ps at FF and from 95.9 to
71.0 ps at SS. The ECO's setup repair now saw the routed miss and resized one cell, and the stage
ended at setup +8.2 ps (R25's third tree: +6.0) and hold +5.0 ps (+4.0) as the worst of the six
views.

Own checks on the second chain's final database, run one by one with the database and offset
record of that build folder (not through ``make own-checks``; the hand-off views, scan shift and
four-state checks were not run on it):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - cells
     - utilization 56.05% (27,986.7 of 49,929.8 um2), SLVT 7.87% (7,378 of 93,717 cells), hold
       buffers 1.65% (2,392 cells, 244.1 um2), aspect 1.3994, no barred master
   * - spares
     - 116 groups, 1,624 cells, 172.5 um2, every group complete and tied, every register within
       14.30 um of a spare of each type
   * - clocks (SS, TT and FF, both modes; 174 items, all passed)
     - core_clk skew 54.1 / 48.5 / 46.9 ps and insertion 288.4 / 232.8 / 205.1 ps at SS / TT / FF
       (limits 80 and 350); core_clk tree slew 71.0 / 66.7 / 67.9 ps (limit 100); every offset
       within 150 ps, lane 2's group at +30.1 ps at its worst sink
   * - offset table
     - 21 entries within 20 ps of their plan at every sink; lane 2's increment group +18 ps on the
       mean (+15 to +30 ps) on its +17 ps plan. ``make offset-table`` wrote doc/offsets.rst from
       this database.
   * - pin table
     - ``make pin-table`` on this database left doc/pins.rst unchanged

Open before a run of record
---------------------------

- signoff had passed only its first 16 groups on the second chain (above), and the hand-off views
  and the full own checks had not ended on it. The first
  chain, which differs from it in the tree (no clone, no tap slew limit) and in the ECO's repair,
  passed every signoff group but slack and record.
- The run of record must reproduce the second chain's final database for doc/offsets.rst to match
  it. Its inputs are the committed flow at 5a49363 from a placement that is the same file as
  R25's; the runs repeat at 8 threads a stage, but no fresh clone has yet rebuilt it.
- The gate balance still changes about ten gates in its tenth pass, and lane 0's and lane 3's
  framer window gates are left 20 and 24 ps late with no earlier tap.
- The loop offset's mending took about 14 minutes of the tree stage, most of it in timed trials.
- The second chain's ECO printed ``108 new cells, 1 moved or resized, 0 nets unrouted for
  rerouting``, where the first chain's printed 98 nets for 98 cells: the nets that the repair
  touched had no wires left when the ECO came to unroute them, which points at the repair (now
  timed on the extracted parasitics) taking their wires off itself. The ECO's detailed route left
  no violation and its views were extracted from the result, but whether every touched net was
  routed again was not checked apart. A development ``make signoff`` on that database (started in
  the development checkout after its stages were copied in) passed lvs (7 of 7), parasitics
  (3 of 3), electrical (13 of 13) and slack (36 of 36) among its first 16 groups by 22:32; the
  rest of that run had not ended when this record was written.
