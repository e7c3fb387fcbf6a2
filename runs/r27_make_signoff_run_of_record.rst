R27 make signoff: the run of record of release 2.0
==================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit c2f30e9 with an empty build
folder, an empty HOME and the locked limits beside the clone, 8 threads a stage, started at
22:57:44 and run without a stop from synthesis to both verdicts (ended 02:24:55), with nothing
heavy beside it. c2f30e9 holds the flow of R26's second chain (3a942c0, 6d40925, 2664aa8 and the
hand-off count of 5a49363) and the offset table written from that chain's final database.

Result
------

.. code-block:: text

   SIGNOFF PASS fiddlehead_bmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   own-checks: all passed
   signoff exit 0, own checks exit 0

The record check was not compared, since the run wrote the rows (22 figures of fiddlehead_bmp in
runs/signoff.csv; the rows of fiddlehead_bmp-watermark are R24's figures of 1.1 and were not
touched). The groups that passed include clocks (40 items), routing, goals and faults (the five
watermark faults, 5 of 5), gate-level simulation (24 items) and slack (36 of 36). The own checks
printed 292 PASS lines and no FAIL, among them:

- the offset table doc/offsets.rst matching the final database (21 entries), and every entry
  within 20 ps of its plan at every sink; the pin table doc/pins.rst matching (2,289 ports);
- the spares: 116 groups, 1,624 cells, 172.5 um2, each type 116 times (INVx1 232); every input
  on its own group's tie cells and every output floating, logic spares and ties dont_touch and
  the flops not; every one of the 18,039 registers within 14.30 um of a spare of each type;
- scan shift through all 16 chains (4 x 172, 91, 10 x 1,569, 1,570 flops; 18,039 chained of
  18,039), and the 14 four-state outputs known after reset;
- the hand-off views (44 items), the latency views counting 18,051 register clock pins on a
  clock and the 116 tied spare flops apart.

Reproduction of R26's second chain
----------------------------------

The stages rebuilt R26's second chain. The placement, tree, route and ECO logs equal that chain's
line for line apart from run times and file paths, the stitched chains after the tree are the same
file, and the ECO's six views before and after its repair print the same slacks. The offset table
and the pin table written from R26's database match R27's final database.

Figures, with release 1.1 (R24) beside them
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - limit or goal
     - 1.1 (R24)
     - 2.0 (R27)
   * - setup at SS, TT, FF (signoff, func)
     - met
     - +14.7, +149.3, +205.3 ps
     - +8.2, +148.6, +205.3 ps
   * - setup in shift at SS
     - met
     - met
     - +4,306.9 ps
   * - hold at FF, TT, SS (signoff, func and shift)
     - met
     - +5.0, +9.4, +16.5 ps
     - +5.0, +10.5, +21.2 ps
   * - cells synthesized, placed and routed
     - about 50,000
     - 87,609, 92,114
     - 87,309, 93,717 (1,624 of them spares)
   * - registers (scan chained)
     -
     - 18,039
     - 18,039, and 116 spare flops off every chain
   * - cell area
     -
     - 14,585.3 um2
     - 14,753.1 um2
   * - spare area
     - about 1% of the standard-cell area
     - none
     - 172.5 um2 (1.17% of the cell area), 116 groups
   * - utilization, die
     - 56%, at most 52,500 um2
     - 55.72%, 50,913 um2
     - 56.05%, 50,913 um2 (the same outline)
   * - power on the bench workload
     - no limit
     - 166.62 mW
     - 166.52 mW
   * - wire length (signoff)
     -
     - 819,124 um
     - 818,819 um
   * - worst data slew (signoff)
     - 320 ps
     - 318.0 ps at SS (a patch cell's input)
     - 306.3 ps at SS (lane[2].source.mapper.port_gate.gate/ENA), 276.4 ps at FF
   * - core_clk skew at SS, TT, FF (own check)
     - 80 ps
     - 55.1, 53.1, 55.2 ps
     - 54.1, 48.5, 46.9 ps
   * - core_clk insertion at SS, TT, FF (own check)
     - 350 ps
     - 296.2, 244.9, 221.1 ps
     - 288.4, 232.8, 205.1 ps
   * - clock-tree slew at SS, TT, FF (own check, every tree pin)
     - 100 ps
     - 83.8, 83.2, 86.7 ps
     - 71.0, 66.7, 67.9 ps
   * - scheduled offsets (own check)
     - within 150 ps, and 20 ps of the plan
     - every entry within 20 ps
     - every entry within 20 ps; lane 2's increment group +30.1 ps worst on +17.1
   * - hold cells (own check)
     - under 10% of cell area
     - 2.00% (2,853 cells, 291.0 um2)
     - 1.65% (2,392 cells, 244.1 um2)
   * - SLVT share (own check)
     - at most 35%
     - 7.05%
     - 7.87% (7,378 of 93,717 cells; the logic spares are SLVT)
   * - container and client rate
     - 103.4 and 103.0 Gb/s
     - 103.56 and 103.13 Gb/s
     - 103.56 and 103.13 Gb/s
   * - timed endpoints
     -
     - 78,060
     - 78,060
   * - IR drop
     - 3%
     - 2.30% VDD, 2.71% VSS
     - 2.30% VDD, 2.70% VSS
   * - coverage (lines, branches), mutants (all, control)
     - 90%; 26 of 30, 14 of 20
     - 98.2%, 97.5%; 26 of 30, 18 of 20
     - 98.2%, 97.5%; 26 of 30, 18 of 20

The worst setup path at SS, +8.2 ps, is 6.5 ps below 1.1's: 1.1 kept the 1.0.1 placement and tree
and changed only the patch, while 2.0 places, builds its trees and routes the new netlist afresh.
The ECO's repair took the route's -3.1 ps to +8.2 ps with 108 new cells and one resized
(flow/eco.tcl). Hold at FF stands at the ECO's 5.0 ps margin as in every release since 1.0.1.

Route and ECO
-------------

Global route with no overflow, detailed route with 0 violations and 0 antenna violations; the
router's own wire total was 999,655 um (signoff counts 818,819 um). Setup after the route was
-3.1 ps at SS in the route stage's report, and the ECO's six views:

.. code-block:: text

   before: func slow setup -3.1 hold 13.8; func typ 148.7 / 6.7; func fast 205.7 / 0.7
   after:  func slow setup 8.2 hold 21.2; func typ 148.6 / 10.5; func fast 205.3 / 5.0
           shift slow 4306.9 / 21.2; shift typ 4406.0 / 10.5; shift fast 4462.7 / 5.0
   ECO: 108 new cells, 1 moved or resized, 0 nets unrouted for rerouting

Stage times
-----------

End of each stage's output, from the file times in the build folder.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - took (min)
   * - synthesis
     - 22:59
     - 1.5
   * - floorplan, power grid, scan
     - 23:01
     - 2
   * - placement with the spare groups
     - 23:07
     - 6
   * - clock trees, offsets and their mend, repair
     - 00:01
     - 54
   * - global route
     - 00:12
     - 11
   * - detailed route
     - 00:41
     - 29
   * - timing ECO (views, repair, route, views)
     - 01:09
     - 28
   * - final stage (fill, GDS)
     - 01:18
     - 9
   * - hand-off views
     - 01:26
     - 8
   * - sign-off (2,596 s)
     - 02:10
     - 43
   * - own checks
     - 02:25
     - 15

The whole run took 3 h 27 min.

Stage input digests
-------------------

Commit e3b6bb0 adds R27's rows to runs/signoff.csv and changes nothing else against c2f30e9. Its
stage input digests, computed by the Makefile's own rules in an empty build folder of a clone of
e3b6bb0, equal the digest files that R27 wrote (first 12 digits):

.. code-block:: text

   synth.inputs ef27c36aa2b5 equal
   floorplan.inputs 9baba5ba224c equal
   pdn.inputs fc5e59faaa49 equal
   scan.inputs ee8fcf73c21f equal
   place.inputs a40b3116a7c2 equal
   cts.inputs 105f68acb33d equal
   route.inputs f05d227e7bfa equal
   eco.inputs 0cad63a24227 equal
   final.inputs 9e9bc4905312 equal

Release run
-----------

``signoff run signoff/fiddlehead_bmp.toml --release`` at e3b6bb0 on R27's build, with its own
--out, started at 02:33 and ended at 03:19:

.. code-block:: text

   SIGNOFF PASS fiddlehead_bmp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lock (2 of 2) and the record check (24 of 24 items, R27's rows against the release run's
figures) are among the 30 groups.

Pictures
--------

doc/images/overview.png and doc/images/routed.png are drawn from R27's final database and GDS by
the commands of ``make picture`` (run outside make on R27's build folder, so that make would not look
at its stage digests).
