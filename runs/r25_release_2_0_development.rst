R25 release 2.0: development run to sign-off
============================================

The first run of the 2.0 netlist (the plan, Release 2.0) with the spare cells, in the development
checkout's build folder, from synthesis on. It is not a run of record: the tree stage ran three
times with changes to flow/cts.tcl between them, and the stages after it ran on the second tree.

Synthesis and placement
-----------------------

Synthesis of the rolled-in RTL gave 87,321 cells and 24,871 um2 (1.0.1: 86,600 and 24,804) with
18,039 flops, the 56 watermark flops among them. The floorplan stage projected 57.4% utilization
at 14% growth, within its 2 points of the target.

The placement stage placed 116 spare groups: 80 on the grid (8 x 13 at 23.61 x 20.33 um) and 36 at
registers, every register within 13.47 um of a group centre (mean 7.23 um). That is 1,624 cells and
172.5 um2, 1.17% of the 14,702 um2 of logic cells at the tree stage. After detailed placement
``make check-floorplan`` found every group complete and tied, and every register within 14.30 um
of a spare of each type, against the 15 um limit.

.. code-block:: text

   Spares: 116 groups, 80 on the grid (8 x 13, 23.61 x 20.33 um) and 36 at registers
   spares: every one of 18039 registers within 14.30 um of a spare of each type (limit 15 um)

The spares did not move the placement's timing. A placement of the same netlist without them
(before flow/spares.tcl was sourced) and the placement with them gave the same worst path.

.. list-table::
   :header-rows: 1

   * - placement
     - worst setup (estimated)
     - total negative slack
     - worst hold
   * - 2.0 without spares
     - -45.08 ps
     - -796.36 ps
     - -14.28 ps
   * - 2.0 with spares
     - -45.08 ps
     - -796.91 ps
     - -14.28 ps
   * - 1.0.1 (R24)
     - -33.95 ps
     - -252.61 ps
     - -13.98 ps

The worst path is the skew-buffer read loop of member 3 (memory to memory, 903.3 ps against
858.2 ps with ideal clocks), which the scheduled offsets of the tree stage take up, as in 1.0.1.

``make check-spare-faults`` failed all three spare checks on its bad copy of the placed database,
as it must:

.. code-block:: text

   FAIL spare_cells 107 groups, 1497 cells, 159.0 um2 (...); groups that differ from the group table: spare_g000
   FAIL spare_ties 1 groups wrongly tied: spare_g001: spare_g001_invx1_0/A is not on the group's TIEHI
   FAIL spare_distance 5149 register and type pairs beyond 15.0 um, for example ... has no TIELOx1 within 15.0 um

signoff's early run on a placed database with spares passed its constraint check (19 of 19 items),
so the spare flops' tied clocks need no entry there.

Tree stage
----------

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - core_clk at the tree stage (SS, estimated)
     - outcome
   * - 1
     - 1.0.1's tree stage
     - insertion 244.8 to 359.7 ps, skew 114.9 ps
     - gate balance still moved 20 gates in its sixth and last pass, and lane 3's marker-mask gate
       was left about 90 ps after the mean; stopped after the stage
   * - 2
     - gate balance up to ten passes
     - insertion 244.8 to 312.2 ps, skew 67.4 ps
     - 18 gates still moved in the tenth pass, many onto the tap they already hung on through a
       level buffer, which rebuilt the same level. Two memory clock buffers of lane 2's FIFO hung on
       a BUFx2 delay net 68 um away, 118.8 ps at SS (limit 100). The later stages ran on this tree.
   * - 3
     - no move onto the present tap of a gate, and no memory clock buffer on a delay net (from
       attempt 2's placement, in a build folder of its own)
     - insertion 244.0 to 311.6 ps, skew 67.5 ps
     - worst tree slew at SS 79.7 ps (clkbuf_leaf_31_core_clk_regs/A), none over 100 ps; hold
       repair 1,931 cells (attempt 2: 2,164); setup and hold met at both corners with estimated
       wires. Two framer window gates are left late by 20 to 24 ps with no earlier tap, and the
       balance still changed 12 gates in its tenth pass. This is the committed tree stage.

Route
-----

Global route on the second tree: no overflow, 1,000,079 um of wire (R24's 1.0.1: 985,820 um, 1.4%
less) and 25.66% of the routing resources (25.29%). Detailed route ended with no violations and no
antenna violations. On the extracted parasitics the worst setup was -6.7 ps at SS (R24: -6.8 ps),
which the ECO stage repairs, and hold was met at both corners. The routed tree's worst slew at SS
was 98.4 ps at one of the two memory buffers on the delay net, under the 100 ps limit by 1.6 ps,
which attempt 3 removes.

.. code-block:: text

   Route: 0 detailed route violations
   Corner slow setup WNS    -6.7 ps TNS      -6.7 ps   hold WNS     0.0 ps TNS       0.0 ps
   Clock slew at SS, tree buffer and gate inputs: worst 98.4 ps at clock_memory_1314329/A, 0 of 2200 over 100 ps

Timing ECO
----------

The ECO stage on the second tree's routed database, judged in the six views (func and shift at
SS, TT and FF), added 14 cells and resized one, and left no detailed route violation:

.. code-block:: text

   ECO: views of eco_before: func slow setup -6.7, func fast hold 1.3 (ps)
   ECO: after the ECO, worst of the views: setup 10.3 ps, hold 5.0 ps, 0 slew misses

R24's 1.0.1 database came out of the same stage at +15.1 ps and +5.0 ps.

Sign-off on the second tree
---------------------------

``make signoff`` went on from the ECO through the final stage and the hand-off views to
``signoff run`` on the second tree's final database. 22 groups passed before the run was stopped
at 15:34, when memory fell to 3.4 GB beside the third tree's ECO stage (a watcher stopped the
development sign-off so that the other run could go on). Among them are the checks that the spares
could upset: structure (6 of 6), equiv (6 of 6), rtl (6 of 6), lvs (7 of 7), placement (4 of 4),
and gatesim (24 of 24), in which the twelve runs, ppm_minus with the watermark sequence among them,
passed on the netlists. Slack passed 36 of 36 items. The clocks, levels, routing, goals, faults and
record groups and the own checks did not run on this tree.

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed

Third tree, route and ECO
-------------------------

The committed flow from the third tree on (flow/route.tcl, flow/eco.tcl and flow/final.tcl, each
with FLOW_BUILD set to that tree's build folder) gave no overflow and no violations in route, setup
met and hold at -1.7 ps at FF on the extracted parasitics, and a routed tree slew at SS of 87.5 ps
at most (second tree: 98.4 ps).

The ECO stage then left setup at +6.0 ps and hold at +4.0 ps as the worst of the six views, with
13 new cells, and the final stage wrote the GDS.

.. code-block:: text

   ECO: after the ECO, worst of the views: setup 6.0 ps, hold 4.0 ps, 0 slew misses

Own checks on that final database, run one by one (not through ``make own-checks``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - cells
     - utilization 56.03% (27,977.0 of 49,929.8 um2), SLVT 7.83% (7,328 of 93,616 cells), hold
       buffers 1.59% (2,302 cells, 234.9 um2), aspect 1.3994, no barred master
   * - spares
     - 116 groups, 1,624 cells, 172.5 um2, every group complete and tied, every register within
       14.30 um of a spare of each type
   * - clocks (SS and TT, both modes)
     - core_clk skew 58.2 ps and insertion 287.9 ps at SS (limits 80 and 350), tree slew 87.5 ps at
       SS (limit 100), every offset within 150 ps
   * - offset table
     - **FAIL**: lane 2's source-loop increment group (48 sinks), planned +17 ps, came out at +35 ps
       on the mean with its sinks from +18 to +54 ps, 37 ps from the plan against the 20 ps
       tolerance. R24 planned no offset for that group. The table was written from this database
       (``make offset-table``) and shows the miss.
   * - pin table
     - unchanged from 1.1: the pins of the 2.0 database equal doc/pins.rst

Open before a run of record
---------------------------

- The lane 2 increment group's offset misses its plan by 37 ps (one sink at +54 ps). 32 of its 48
  sinks hang behind the offset's delay buffers. The other 16 sat on a net that also drove tree
  buffers, so the tree stage gave them a BUFx4 leaf of their own (``core_clk 16 registers with slow
  clock pins behind 1 buffers``) and then moved that leaf onto the tap nearest the mean arrival
  (``clock_leaf_114590 moved to clknet_5_18__leaf_core_clk_regs, its registers 63.6 ps from the
  mean before``), with no delay buffer and no regard to the group's planned offset. The arrival of
  each sink was not read, so that these 16 are the late ones is inferred from the structure. If so,
  the leaf's move must aim at the mean plus the plan for sinks of a late group. The flow from the tree on must then
  run again to a final database whose offset table is committed.
- signoff and the full own checks have not run on the committed flow's database.
- The gate balance still changes gates in its tenth pass, and two framer window gates stay 20 to
  24 ps late with no earlier tap.
