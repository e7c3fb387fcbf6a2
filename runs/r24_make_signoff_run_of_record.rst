R24 make signoff: the run of record of releases 1.0.1 and 1.1
==============================================================

``make -j2 signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 52f0abf with an empty build
folder, an empty HOME and the locked limits beside the clone, 8 threads a stage, started at 01:38
and run without a stop from synthesis through the 1.0.1 database, the watermark ECO on it and both
configurations' sign-off to every own check on both databases (ended 06:59). It is the first run in
which make builds the ECO from synthesis (R23's stages were started by hand on R21's database), and
the first rebuild of 1.0.1 since 90755d9 moved the timing ECO's legalization into
flow/keep_places.tcl. 52f0abf puts test=watermark +seed=15 among the patched design's own runs.

Result
------

.. code-block:: text

   SIGNOFF PASS fiddlehead_bmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own-checks: all passed
   SIGNOFF PASS fiddlehead_bmp-watermark: 30 passed; not applicable: antenna, rebuilt, levels, record
   eco-checks: all passed
   build/signoff/base.status 0 0, build/signoff/watermark.status 0 0 (signoff exit 0, own checks exit 0 for each)

The record check was not compared in either configuration, since the run wrote the rows (N/A
record): the 1.0.1 rows of runs/signoff.csv came out unchanged, and the 22 rows of
fiddlehead_bmp-watermark are new.

1.0.1
-----

The 1.0.1 part repeats R22. The routed database's SPEF differs from R22's only in its date line,
the timing ECO's views before and after its repair are the same files as R22's, and the own
checks print the same lines as R22's (287 PASS lines in the log against R22's 282; the five more
are the ECO configuration's first groups and the ECO hand-off's pin checks). Setup +15.1 ps at SS,
hold +5.0 ps at FF, +9.9 ps at TT and +17.1 ps at SS in both modes, 91,480 placed cells, 55.55%
utilization, IR drop 2.71%, power 166.45 mW: R21's figures. The committed 1.0.1 offset and pin
tables match (offset_table, pin_table).

1.1 (fiddlehead_bmp-watermark)
------------------------------

The functional stage gives the patch's 550 cells, repairs its 112 endpoints from -473.3 to +48.7
ps estimated, with 613 new cells in all, no start cell made wider, and new cells legalized at most
19.3 um from their mean locations: the same as R23's attempt 4 on R21's database. The scan chain
listing equals attempt 4's. The timing ECO then adds 21 cells and moves or resizes none.

.. list-table::
   :header-rows: 1

   * - figure
     - limit or goal
     - 1.0.1 (R24)
     - 1.1 (R24)
   * - setup at SS, TT, FF (func)
     - met
     - +15.1, +150.0, +206.6 ps
     - +14.7, +149.3, +205.3 ps
   * - hold at FF, TT, SS (func and shift)
     - met
     - +5.0, +9.9, +17.1 ps
     - +5.0, +9.4, +16.5 ps
   * - cells synthesized, placed
     - about 50,000
     - 86,588, 91,480
     - 87,609, 92,114
   * - registers
     -
     - 17,983
     - 18,039
   * - utilization
     - 56%
     - 55.55%
     - 55.72%
   * - cells added, removed, moved ([frozen] goals)
     - at most 1,100, 55, 0
     - n/a
     - 634, 0, 0 (7 resized)
   * - nets rerouted (goal)
     - at most 2,200
     - n/a
     - 946
   * - [frozen] ports, pins, pin order, outline, placement, clock tree
     - no change but the 56 new sinks
     - n/a
     - 0 changes each; the 56 new flops allowed as clock-tree changes
   * - clock-pin slew at TT, port registers from the mean (signoff)
     - 60 ps, 47.1 ps
     - 48.5 ps, 30.2 ps
     - 48.5 ps, 29.4 ps
   * - IR drop
     - 3%
     - 2.71%
     - 2.71%
   * - power on the bench workload
     - no limit
     - 166.45 mW
     - 166.62 mW
   * - coverage (lines, branches)
     - 90%
     - 98.2%, 97.5%
     - 98.2%, 97.5%
   * - mutants (all, control)
     - 26 of 30, 14 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 18 of 20
   * - faults in the new logic
     - each caught
     - n/a
     - 5 of 5, by test=registers
   * - wire length
     -
     - 807,399 um
     - 819,124 um
   * - core_clk skew, insertion at SS (own check)
     - 80 ps, 350 ps
     - 54.4 ps, 295.2 ps
     - 55.1 ps, 296.2 ps
   * - clock-tree slew at SS, TT, FF (own check)
     - 100 ps
     - 83.8, 83.2, 86.7 ps
     - 83.8, 83.2, 86.7 ps
   * - hold cells (own check)
     - under 10% of cell area
     - 1.99% (2,832 cells)
     - 2.00% (2,853 cells)
   * - SLVT share (own check)
     - at most 35%
     - 7.06%
     - 7.05%
   * - scan shift (own check)
     - every chain
     - 16 chains, 17,983 flops
     - 16 chains, 18,039 flops; chains 11 to 13 at 1,591, 1,577, 1,580
   * - worst slew (signoff)
     - 320 ps
     - 309.2 ps at SS, 314.4 ps at FF
     - 318.0 ps at SS (watermark_469/C, a patch cell), 314.4 ps at FF

The own checks on the ECO database printed 252 PASS lines and no FAIL, the committed
doc/offsets_watermark.rst and doc/pins_watermark.rst matching its final database, the scan shift
through every chain with the new flops, and the 44 items of the hand-off views (the Liberty clock
pins carry the measured core_clk insertion). On the 1.0.1 database they printed the same 252 PASS lines as
in R22, and no FAIL.

The mutant draw of the two configurations differs (the patched RTL is another source), and
neither draw hit the watermark logic; the five faults of the ECO configuration cover it. In the
ECO configuration test=watermark +seed=15 is one of the twelve runs, and the bench, gate-level
simulation and coverage checks ran it.

Stage times
-----------

End of each stage's output, from the file times in the build folder, with the time that the stage
took. make -j2 ran the patched RTL's synthesis beside the 1.0.1 synthesis, and the ECO's stages
beside the 1.0.1 sign-off. Memory fell to 1.3 GB free at 05:09, while the ECO's timing stage
(about 20 GB) ran beside the 1.0.1 sign-off; nothing was killed.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - took (min)
   * - synthesis (1.0.1 and the patched copy, side by side)
     - 01:43
     - 4.3
   * - floorplan, power grid, scan
     - 01:44
     - 1.7
   * - placement (global and detailed)
     - 01:51
     - 7.1
   * - clock trees (tree 29.2, repair 4.3)
     - 02:25
     - 33.5
   * - global route
     - 02:38
     - 13.1
   * - detailed route
     - 03:12
     - 34.5
   * - 1.0.1 timing ECO (run-time libraries, views, repair, route, views)
     - 03:48
     - 35.9
   * - 1.0.1 final stage (fill, GDS)
     - 04:01
     - 12.2
   * - 1.0.1 hand-off views
     - 04:10
     - 9.0
   * - 1.0.1 sign-off (beside the ECO's stages)
     - 05:16
     - 66.7
   * - 1.0.1 own checks
     - 05:36
     - 20.0
   * - ECO functional stage: patch logic, placement, repair
     - 04:10
     - 8.9 (after the 1.0.1 final stage)
   * - ECO functional stage: incremental route
     - 04:41
     - 31.6
   * - ECO timing stage (views, repair, route, views)
     - 05:12
     - 30.8
   * - ECO final stage
     - 05:27
     - 14.7
   * - ECO hand-off views
     - 05:39
     - 12.2
   * - ECO sign-off (waits for the 1.0.1 sign-off)
     - 06:44
     - 65
   * - ECO own checks
     - 06:59
     - 15

Release commit
--------------

Commit d0ce9c1 adds R24's rows of fiddlehead_bmp-watermark to runs/signoff.csv; against 52f0abf it
also changes the release notes, and nothing else. Its stage input digests, computed by the
Makefile's own rules in an empty build folder of a clone of d0ce9c1, equal the digest files that
R24 wrote (first 12 digits):

.. code-block:: text

   cts.inputs c5c8bd5dab44 equal
   eco.inputs 8b04fc1a476b equal
   final.inputs 9e9bc4905312 equal
   floorplan.inputs 9baba5ba224c equal
   pdn.inputs fc5e59faaa49 equal
   place.inputs ae6043644c9d equal
   route.inputs 62e267fcebfd equal
   scan.inputs ee8fcf73c21f equal
   synth.inputs 6d909895f3d5 equal
   patch.inputs 8a652243f093 equal
   source.inputs 661dec0532f2 equal

Release runs
------------

``signoff run signoff/fiddlehead_bmp.toml --release`` and ``signoff run
signoff/fiddlehead_bmp_watermark.toml --release`` at d0ce9c1 on R24's build folder, each with its
own --out, side by side, started at 07:01. The 1.0.1 run ended at 08:25, the 1.1 run at 08:24:

.. code-block:: text

   SIGNOFF PASS fiddlehead_bmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fiddlehead_bmp-watermark: 31 passed; not applicable: antenna, rebuilt, levels


