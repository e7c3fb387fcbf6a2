Runs
====

One row for each run that decided something. Slack is at SS for setup and FF
for hold, in ps; area is the design area with macros.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - R01
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 24,700 (89,362 cells)
     - r01_first_synthesis.rst
   * - R02
     - placement
     - -50.3
     - -537.2
     - -14.0 (ideal clocks)
     - not routed
     - not routed
     - 25,884
     - r02_first_placement.rst
   * - R03
     - placement
     - -14.8
     - -33.0
     - -14.2 (ideal clocks)
     - not routed
     - not routed
     - 25,960
     - r03_placement_after_read_fix.rst
   * - R04
     - placement
     - -0.9
     - -1.2
     - -14.0 (ideal clocks)
     - not routed
     - not routed
     - 26,253
     - r04_placement_after_fixes.rst
   * - R06
     - detailed route (stopped at fill; pre-freeze RTL)
     - 0.0 (global route, after repair)
     - 0.0
     - 0.0 (global route, after repair)
     - 0
     - 0 (router)
     - 26,253 + 837 of hold buffers
     - r06_clock_tree_and_global_route.rst
   * - R07
     - GDS (pre-freeze RTL)
     - 0.0
     - 0.0
     - -33.6 (FF, TNS -5,463)
     - 0
     - 0 (router)
     - 14,554 of cells, 914 of hold buffers
     - r07_first_routed_database.rst
   * - R08
     - signoff timing on R07 (pre-freeze RTL)
     - -14.5 (1 endpoint)
     - -14.5
     - -4.8 (FF, 2 endpoints)
     - 0
     - not run
     - as R07
     - r08_signoff_timing_on_routed.rst
   * - R09
     - checks and ECO trial on R07
     - -43.6 after the trial ECO (HB cell as wire buffer)
     - -43.6
     - 0.0 after the trial ECO
     - 0
     - 0 (signoff drc)
     - as R07; IR drop 18.7%
     - r09_checks_and_eco_trial_on_r07.rst
   * - R10
     - make signoff from a clean checkout (run of record)
     - +4.9 (signoff, SS)
     - 0.0
     - +1.6 (signoff, FF)
     - 0
     - 0 (signoff drc)
     - 15,290 of cells, 1,309 of hold cells; IR drop 3.70%
     - r10_make_signoff_run_of_record.rst
   * - R11
     - trials on R10's databases (hold classes, slew, ECO route, IR, clock tree)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as R10; IR drop 2.57% with the new grid and bumps (signoff ir on R10's layout)
     - r11_closure_trials_on_r10.rst
   * - R12
     - clock tree (development runs)
     - -18.5 (placement, ideal clocks)
     - -109.6
     - n/a
     - not routed
     - not routed
     - 26,469 placed
     - r12_development_runs_to_the_tree.rst
   * - R13
     - make signoff from a clean checkout at one commit (run of record)
     - +6.9 (signoff, SS)
     - 0.0
     - +3.6 (signoff, FF)
     - 0
     - 0 (signoff drc)
     - 14,522 of cells, 314 of hold cells; IR drop 2.71%
     - r13_make_signoff_run_of_record.rst
   * - R14
     - clock tree, second attempt (tree stage; A also at global route)
     - -34.0 (A, global route, before repair)
     - -445.2
     - -44.2 (A, global route, before repair)
     - not judged
     - not routed
     - not recorded
     - r14_clock_tree_second_attempt.rst
   * - R15
     - clock tree, third attempt (tree stage)
     - n/a
     - n/a
     - n/a
     - not routed
     - not routed
     - not recorded
     - r15_clock_tree_third_attempt.rst
   * - R16
     - make signoff from a clean checkout of 4be82ea (third attempt)
     - +13.7 (signoff, SS)
     - 0.0
     - +3.1 (signoff, FF)
     - 0
     - 0 (signoff drc)
     - 14,511 of cells, 308 of hold cells
     - r16_make_signoff_third_attempt.rst
   * - R17
     - make signoff from a clean checkout of 197f47f, ECO and later redone at cabd671 (run of record)
     - +7.3 (signoff, SS)
     - 0.0
     - +2.8 (signoff, FF)
     - 0
     - 0 (signoff drc)
     - 14,511 of cells, 308 of hold cells; IR drop 2.71%
     - r17_make_signoff_run_of_record.rst
   * - R18
     - clock tree levels and read clocks (tree stage)
     - n/a
     - n/a
     - n/a
     - not routed
     - not routed
     - not recorded
     - r18_clock_tree_levels_and_read_clocks.rst
   * - R19
     - make signoff from a clean checkout of f58579b, tree stage and later redone at ff8d0e9 (run of record, release 1.0)
     - +15.4 (signoff, SS)
     - 0.0
     - -5.9 (signoff, FF, one scan input)
     - 0
     - 0 (signoff drc)
     - 14,498 of cells, 284 of hold cells; IR drop 2.71%
     - r19_make_signoff_run_of_record.rst
   * - R20
     - the ECO's six views and the inputs' repair, tried on R19's routed database
     - +15.4 (signoff, SS)
     - 0.0
     - +2.6 (signoff, FF)
     - 0
     - 0 (router); signoff drc not run
     - not recorded; 14 delay cells at the inputs
     - r20_eco_views_on_r19.rst
   * - R21
     - make signoff from a clean checkout of 698f3f3, synthesis to verdict without a stop (run of record, release 1.0.1)
     - +15.1 (signoff, SS)
     - 0.0
     - +5.0 (signoff, FF)
     - 0
     - 0 (signoff drc)
     - 14,503 of cells, 288.9 of hold cells; IR drop 2.71%
     - r21_make_signoff_run_of_record.rst
   * - R22
     - make signoff from a clean checkout of 5ef41e2, synthesis to verdict without a stop (1.0.1 with every own check)
     - +15.1 (signoff, SS)
     - 0.0
     - +5.0 (signoff, FF)
     - 0
     - 0 (signoff drc)
     - as R21; every own check passed
     - r22_make_signoff_run_of_record.rst
   * - R23
     - watermark ECO development on R21's database, stages started by hand (not a run of record)
     - +14.7 (signoff, SS, attempt 4)
     - 0.0
     - +5.0 (signoff, FF)
     - 0
     - 0 (signoff drc)
     - 634 cells added; signoff 30 groups passed, record not yet
     - r23_watermark_eco_development.rst
   * - R24
     - make -j2 signoff from a clean checkout of 52f0abf, synthesis through the 1.0.1 database and the watermark ECO to all four verdicts without a stop (run of record, releases 1.0.1 and 1.1)
     - +14.7 (signoff, SS, 1.1); +15.1 (1.0.1)
     - 0.0
     - +5.0 (signoff, FF, both)
     - 0
     - 0 (signoff drc, both)
     - 1.1: 14,585 of cells, 291.0 of hold cells, 634 cells added; 1.0.1 as R21
     - r24_make_signoff_run_of_record.rst
   * - R25
     - release 2.0 development: the rolled-in RTL with spare cells, from synthesis in the development checkout, three tree attempts (not a run of record)
     - -6.7 (route, SS, extracted)
     - -6.7
     - 0.0 (route)
     - 0
     - 0 (detailed route)
     - 27,977.0 routed (56.03%), 172.5 of it in 116 spare groups; ECO +6.0 / +4.0 ps; offset plan missed by 37 ps on one group
     - r25_release_2_0_development.rst
   * - R26
     - release 2.0 development: the loop offset measured and mended, register-tree clones, the ECO's repair on extracted parasitics; two chains from the tree stage in development build folders (not a run of record)
     - +8.2 (ECO, SS, six views)
     - 0.0
     - +5.0 (ECO, six views)
     - 0
     - 0 (detailed route and ECO route)
     - 27,986.7 routed (56.05%); every offset within 20 ps of its plan; first chain -28.8 ps after its ECO
     - r26_loop_offset_fix.rst
   * - R27
     - make signoff from a clean checkout of c2f30e9, synthesis to both verdicts without a stop (run of record, release 2.0)
     - +8.2 (signoff, SS)
     - 0.0
     - +5.0 (signoff, FF)
     - 0
     - 0 (signoff drc)
     - 14,753 of cells, 172.5 of spares, 244.1 of hold cells (56.05%); SIGNOFF PASS, 29 groups, every own check
     - r27_make_signoff_run_of_record.rst
   * - R28
     - the 2.0.1 metal-only ECO on a copy of R27's build at 11d3fe2 (make me-eco, make signoff-me), development
     - +8.2 (signoff, SS)
     - 0.0
     - +5.0 (signoff, FF)
     - 0
     - 0 (signoff drc)
     - 14,753 of cells, 6 of 1,624 spares used, 16 nets rerouted; 30 signoff groups passed, record failed (no row yet), every own check
     - r28_member_enable_eco_development.rst
   * - R29
     - clock tree (routing cut short by a machine change)
     - +9.1 (tree stage, SS)
     - n/a
     - +4.7 (tree stage)
     - n/a
     - n/a
     - n/a (88,471 cells synthesized)
     - r29_release_2_1_mends_and_layout.rst
   * - R30
     - hand-off views (660df79), signoff timing only
     - -63.9 (signoff, SS)
     - -1,862
     - met (signoff)
     - n/a (0 detailed-route violations)
     - n/a (signoff drc not run)
     - n/a (91,578 placed cells)
     - r30_release_2_1_deskew_mends_and_layout.rst
   * - R31
     - clock tree, stopped (56b3a7c); superseded by R32
     - -37.2 (placement, ideal clocks)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a (54.36% placed)
     - r31_release_2_1_timing_restructure.rst
   * - R32
     - make signoff --record (bdf2a9a): SIGNOFF PASS, 29 groups
     - +19.0 (signoff, SS)
     - 0
     - +3.8 (signoff, FF)
     - 0 (global route)
     - 0 (signoff drc, 108 windows)
     - 28,556 (57.19% of the core, 98,925 cells)
     - r31_release_2_1_timing_restructure.rst
   * - R33
     - clock tree, stopped (5038333, core enlarged at 21f0a0a); superseded by R34
     - -118.2 (placement, ideal clocks)
     - -27,833
     - n/a
     - n/a
     - n/a
     - 28,170 (55% placed)
     - r33_release_2_1_deskew_measures.rst
   * - R34
     - clock tree, stopped (c9bca7c); superseded by R35
     - -72.8 (placement, ideal clocks)
     - -6,459
     - n/a
     - n/a
     - n/a
     - 28,124 (55% placed)
     - r33_release_2_1_deskew_measures.rst
   * - R35
     - floorplan and on (6a8e05a's RTL, f975789); lost with the machine, no later figure kept; superseded by R36
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r33_release_2_1_deskew_measures.rst
   * - R36
     - ECO (a86979b), lost with the machine; superseded by R37
     - +8.4 (routed, extracted, before the ECO)
     - 0
     - -3.0 (FF, routed, extracted, before the ECO)
     - 0 (global route)
     - 0 (router)
     - 29,583 after the tree (58%)
     - r36_release_2_1_layout_of_record.rst
   * - R37
     - ECO (a86979b), lost with the machine; as R36 through detailed route; superseded by R38
     - met (routed, extracted, before the ECO)
     - 0
     - -3.0 (FF, routed, extracted, before the ECO)
     - 0 (global route)
     - 0 (router)
     - 29,583 after the tree (58%)
     - r36_release_2_1_layout_of_record.rst
   * - R38
     - make handoff (b25757c), lost with the machine; own checks failed (clock_level_816601/A at 101.0 ps, lane[1]'s accumulator 24.8 ps off its plan), no signoff verdict
     - +7.2 (ECO views, after it)
     - 0
     - +5.0 (FF, ECO views, after it; -8.4 before it)
     - 0 (global route)
     - 0 (router)
     - 29,583 after the tree (58%)
     - r36_release_2_1_layout_of_record.rst
   * - R39
     - make handoff (bfd19e5); the ECO mends the tree's slew, a second round mends hold
     - +7.9 (ECO views, after the second round)
     - 0
     - +5.0 (FF, ECO views, after the second round; -8.4 before the first)
     - 0 (global route)
     - 0 (router, both ECO rounds)
     - 29,583 after the tree (58%)
     - r36_release_2_1_layout_of_record.rst
   * - R40
     - the ECO's two rounds on R39's routed database (c1262bc) and every stage after them; the first round mends the offset record, the second leaves the tree as it is
     - +10.3 (ECO views, after the second round)
     - 0
     - +5.0 (FF, ECO views, after the second round; -8.4 before the first)
     - 0 (global route, R39)
     - 0 (router, both ECO rounds)
     - 29,583 after the tree (58%, R39)
     - r40_offset_record_mend.rst
