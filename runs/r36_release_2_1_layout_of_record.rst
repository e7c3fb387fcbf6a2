R36 and R37 release 2.1: the layout of the mended RTL
=====================================================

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
     - running
     - 31,400 violations after the first pass, 23,913 at 30% of the second, at 08:41
