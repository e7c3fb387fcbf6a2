R36 to R38 release 2.1: the layout of the mended RTL
====================================================

R36 lays out the RTL of 6a8e05a, which a86979b carries unchanged: the deskew measures of steps 2
to 4, the release target over 4,096 cycles and the three-member tree (runs/r33). R35, the run of
the same RTL at f975789, did not finish: its build folder was lost with the machine, and no figure
after its floorplan stage was kept. R36 is ``make handoff`` at a86979b in the checkout with an
empty build folder, every stage from synthesis, 8 threads a stage, started at 23:34 on
2026-12-30. Its build folder was lost with the machine in the ECO stage, so R37 runs the same
commands at the same commit, on a new machine with an empty build folder, from 03:10 on
2026-12-31. At a fixed thread count the stages repeat exactly, so R37's figures are to equal R36's
up to routing; they are set side by side below.

R36's stages (SS, func)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - stage
     - ended
     - result
   * - synthesis to scan
     - 23:39
     - synthesized netlist, floorplan (3,546 sites by 994 rows), grid and scan chains written
   * - placement
     - 23:46
     - 28,183 um2 with the macros, 54.84% placed, 57.93% with the 10.5% growth (check-floorplan:
       target 56 +- 2); worst setup -32.6 ps with ideal clocks (TNS -581 ps), from deskew.leader[3]
       through the follow phase to lane[1]'s client NCO carry
   * - clock tree
     - 01:41
     - setup and hold met at SS and FF; core_clk skew 72.5 ps at SS (insertion 246.5 to 318.9 ps);
       3 of 20 planned offsets made (the NCO accumulators of lanes 0, 2 and 3); 3,741 hold cells,
       381.8 um2 (2.3% of the cells); 29,583 um2 (58%)
   * - routing
     - 02:35
     - global route overflow 0; at global route -37.8 ps at SS and -19.3 ps of hold at FF before
       repair, both met after; 0 detailed-route violations; on extracted parasitics setup met at SS
       (views: func +8.4 ps slow, +153.2 typ, +208.5 fast; shift slow +4,311.6) and hold -3.0 ps
       at FF (TNS -6.1 ps), 4 slew misses in the fast views, one input port under its 5 ps hold
       margin
   * - ECO
     - lost
     - running when the machine stopped

R37's stages (SS, func)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - stage
     - ended
     - result
   * - synthesis to scan
     - 03:18
     - as R36
   * - placement
     - 03:33
     - as R36: 28,183 um2 with the macros, worst setup -32.6 ps with ideal clocks, TNS -581 ps
   * - clock tree
     - 07:20
     - as R36: setup and hold met at SS and FF, 3 of 20 planned offsets made, 3,741 hold cells,
       29,583 um2 (58%), 8.3% SLVT; the stage took 3 h 47 min against R36's 1 h 55 min, most of
       it in the offset rounds, which time the whole design again for each tap tried
   * - global route
     - 07:58
     - as R36: overflow 0; -37.8 ps of setup at SS (TNS -1,329 ps) and -19.3 ps of hold at FF
       (TNS -1,113 ps) before repair, both met after it
   * - detailed route
     - 09:27
     - 0 violations (31,400 after the first pass); on extracted parasitics setup met at SS and
       hold -3.0 ps at FF (TNS -6.1 ps), as R36
   * - ECO
     - lost
     - running when the session stopped; the build folder did not survive the machine

R38: the same RTL with a faster clock tree stage
------------------------------------------------

R37's build folder was lost with its machine too. R38 runs the head again on a new 15-core
machine, 8 threads a stage. Synthesis to placement ran at 322cc49 in a checkout with an empty
build folder; the clock tree stage and everything after it run at b25757c in a second checkout of
the same repository, over a copy of that placement. The two commits between change no input of
the stages up to placement (the stages' input digests match), so R38 is ``make handoff`` at
b25757c.

The two changes that R38 brings, both for time alone:

- Clock tree stage (f89351a): a tap tried for a memory clock pin or for a loop offset re-estimates
  only the nets that the try changes and marks the delays stale, in place of a design-wide
  estimate and timing update. On the placed database, with the tree built, five trials (four
  single moves of a leaf buffer and a chain of three moves and back) gave clock pin arrivals equal
  to the last digit to those after a design-wide estimate and update. Without the stale marking
  the arrivals read up to 2 ps off, in three of four trials. A try took about 15 s in place of
  about 45 s, on four threads beside another run.
- Route stage (b25757c): detailed routing on 14 threads in place of 8.

R38's stages (SS, func)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - stage
     - ended
     - result
   * - synthesis to scan
     - 15:35
     - as R36 (started 15:27 on 2026-12-31)
   * - placement
     - 15:48
     - as R36: 28,183 um2 with the macros, 55% placed, worst setup -32.6 ps with ideal clocks
   * - clock tree
     - 18:24 (clock slew checks 18:36)
     - the tree as R36's: core_clk skew 72.5 ps at SS (insertion 246.5 to 318.9 ps), 3 of 20
       planned offsets made, at +25.5, +48.1 and +27.9 ps against plans of +26.0, +40.7 and
       +25.6 ps; setup and hold met at SS and FF; 3,731 hold cells, 380.8 um2 (2.3% of the
       cells), 10 fewer than R36; 29,583 um2 (58%), 8.3% SLVT; clock slew at FF at most 74.5 ps at
       the tree's buffer and gate inputs. The stage took 1 h 55 min and its slew checks 12 min,
       against 3 h 47 min for both in R37. Of the stage, read off the times its log lines came out,
       the tree took 4 min, the offset rounds after insertion about 28, the gate balance 10, the
       leaf trim and slow pins 8, the timed taps of the memory clock pins about 16, the offset
       rounds after the balance about 37 and the timing repair 11.

   * - global route
     - 18:57
     - overflow 0; -37.7 ps of setup at SS (TNS -1,279.5 ps) and -20.3 ps of hold at FF (TNS
       -1,237.5 ps) before repair, both met after it (103 hold buffers there, against 316 in R36)
   * - detailed route
     - 19:57
     - 0 violations (31,283 after the first pass) in 51 min on 14 threads, against 1 h 29 min on 8
       in R37; on extracted parasitics setup met at SS and hold -8.4 ps at FF (TNS -73.2 ps),
       against R36's -3.0 ps; core_clk skew 77.6 ps at SS (insertion 234.0 to 311.6 ps), port
       registers within 39.9 ps of the mean
   * - ECO
     - 21:18
     - views before it: func slow setup +7.9 ps, hold -8.4 ps at FF (func and shift), 0 slew
       misses, 0 input ports under the 5 ps hold margin; the repair added 183 hold cells, and its
       route round (20:28 to 21:11) left 0 violations. Views after it: setup +7.2 ps (func, SS),
       +144.4 (TT), +201.7 (FF), shift +4,300.8 at SS; hold +5.0 ps at FF, +13.5 at TT, +24.9 at
       SS in both modes; 0 slew misses
   * - final stage, hand-off views, sign-off
     - running
     - started after the ECO; not finished at the last update
