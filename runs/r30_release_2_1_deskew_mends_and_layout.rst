R30 release 2.1: the deskew counts of steps 3 and 4, and the layout of record
=============================================================================

R30 lays out release 2.1 with the five mends of R29 and three more changes, so that 2.1 is laid
out once. R29's layout (a865faf) did not carry them and was cut short in routing.

The changes
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - defect
     - cause and mend
     - test (old RTL, new RTL)
   * - Step 3 flags a spread of up to 2 words where no marker moved
     - Each member's count of words behind its marker was taken in the cycle of group_sample at
       its own phase of the container cadence, and its release target at the marker's read-out at
       another phase. The marker's word index also moves by 561 or 562 words a period, according
       to where its first bit falls. The change is now counted in 1/128 words from the marker's
       first bit at both ends, which leaves the cadence phase of the two counts, less than a word
       either way for each member. Step 3 flags a lag of DESKEW_WINDOW + 2 words or more. The
       block sees the cadence's word slots but not its phase, so no count can be closer.
     - test=steady_window_zero, window 0, cadences at phases of their own, 20 marker periods.
       Old: seeds 1 to 8 fail (7 to 11 re-acquires). New: seed 1 passes, seeds 2 to 8 still fail
       with 1 to 4 re-acquires, so the mend is partial (below). test=latest_member_delay at the
       release window (no raise): old fails at seeds 1 to 4 and 15, new passes at 1 to 8 and 15.
       test=join_window keeps a window of 0: old fails at seed 15, new passes at 2 to 4 and 15.
   * - Step 4 sets targets in a group that re-acquires
     - group_apply followed apply alone, and run_reacquire cleared apply only at the next edge.
       group_apply is now gated by run_reacquire, for every cause of a re-acquire in that cycle.
     - test=reacquire_keeps_targets. Old: seeds 1 to 16 fail (seed 1: targets 102 to 112,
       93 to 103, 196 to 191, 22 to 33, DESKEW_EVENTS 0x40). New: seeds 1 to 16 pass.
   * - write_armed is not declared as a crossing
     - The new write_armed_crossing synchronizer of R29's FIFO mend brings write_armed into
       core_clk. It is now declared with the FIFO's other handshake levels.
     - signoff crossings (below)

Layout
------

``make handoff`` in a fresh clone of 660df79 with an empty build folder, 8 threads a stage,
started at 14:44 on a machine shared with the bench runs.

.. list-table:: R30 stages (SS, func)
   :header-rows: 1
   :widths: 16 14 70

   * - stage
     - ended
     - result
   * - synthesis
     - 14:46
     - synthesized netlist written
   * - placement
     - 14:56
     - 91,578 cells, 54% utilization; worst setup -128.0 ps with ideal clocks, from deskew.mode[0]
       through the follow select of lane[3]'s client NCO to its carry (a 48-bit add)
   * - clock tree
     - 16:58
     - worst setup -52.6 ps, from deskew.mode[1] through the minimum and maximum of the four
       changes, now 18 bits wide, to deskew.highest_change; hold met
   * - routing
     - 18:00
     - worst setup -58.8 ps (TNS -2,590 ps), no detailed-route violation, no antenna violation
   * - ECO and final
     - 18:55
     - worst setup -63.9 ps at SS on extracted parasitics (TNS -1,862 ps), TT and FF met, hold
       met at every corner
   * - hand-off views
     - 19:05
     - written; pin order and pin table checks pass

The widened compare of step 3 costs about 60 ps against R29's tree stage (+9.1 ps), and the ECO
cannot recover it. R30 is therefore not a candidate for sign-off.

Not done, and limits found
--------------------------

- The step 3 mend is partial. Step 2 counts member words, and the overhead column's slot (one in
  239), which carries none, falls inside some counts and not others, so two members' changes
  still differ by up to 2 words where no marker moved. Step 4 takes that jitter into the targets,
  and at a window of 0 the marker exits then part. A count of container slots, the overhead slot
  included, was tried on the bench (not committed): its changes agreed, but the targets' one-word
  jitter from the cadence phase still parted the exits at a window of 0 (test=steady_window_zero,
  seeds 1 to 8 failed).
- test=whole_window_step at kp 36 gave a window miss for a step of exactly the window in 17 of
  128 seeds, from the same cause.
- The minimum and maximum of the changes must be restructured (a tree of pairs, masked by the
  sampled members alone) before the next layout.
- signoff did not run on R30 as a whole. ``signoff run --only timing`` on R30's build (out
  r30t) passed electrical, parasitics and corners, and failed slack on one item::

    fail setup/func/SS: -0.063873 ns (at least 0), deskew.sampled[0]$_SDFFE_PP0P_/QN to
    deskew.highest_change[10]$_SDFFE_PP0P_/D; 66 of 38121 endpoints miss, by 1.862 ns in all

- ``make function`` at 3a95973 passed lock, design, bench (20 of 20), coverage (lines 97.8%,
  branches 97.3% by the design's own bench) and mutants (2 of 2 items).
- The failing seeds of steady_window_zero and whole_window_step are listed as misses in the
  README and not registered as signoff extra runs, since a failing run fails the mutants group.
