fiddlehead-bmp release 1.0
==========================

Release 1.0 is the block at the commit that adds these notes. It maps four 100GBASE-R FlexE
members into ODUflex containers and back, with frame alignment, 66b block lock and deskew, in
one flat ASAP7 block at 1.0625 GHz with twelve SRAM macros. Every figure below comes from R19,
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build folder and an empty
HOME, whose commit is ff8d0e9 (runs/r19 gives its course), unless a line names another run. The
release commit changes no input of any stage of R19, which runs/r19 shows by the stage input
digests.

Sign-off status
---------------

The block is **not signed off**. signoff's verdict in R19 is SIGNOFF FAIL on one group, slack,
with 26 groups passed. One endpoint misses hold, and its row stands in signoff/pending:

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Item
     - Best figure
     - Cause and attempts
   * - hold at scan_in[7] (func and shift, TT and FF)
     - -5.9 ps at FF, -1.6 ps at TT (R19)
     - The input's budget counts from a register at the mean, and its chain's first flop sits on a gated branch 20.8 ps later. The flow's ECO reported the path met. First seen in R19, no attempt yet; the next step is a hold buffer on that input in the ECO.

The own checks of ``make signoff`` passed except the comparison of the generated offset table,
which read R17's table still committed at R19's commit. At the release commit, which holds the
table written from R19's final database, ``make check-offsets`` and ``make check-pins`` on that
database pass. The clock-tree slew (84.8 ps at SS, 87.7 ps at FF against 100 ps), skew and
insertion, the offset plan, SLVT share, hold-buffer area, barred cells, utilization, scan shift
through all 16 chains, four-state outputs and the hand-off views all pass.

``signoff run signoff/fiddlehead_bmp.toml --release`` at this commit (5426d56) on R19's build gives
SIGNOFF FAIL on slack alone, with 28 groups passed, the lock and the record check among them. The
release bars allow no open row, so the hold row above fails it (runs/r19).

Main figures
------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Specification
     - R19
   * - setup at SS
     - met
     - +15.4 ps
   * - hold at FF
     - met
     - -5.9 ps at one scan input, every other endpoint met
   * - core_clk skew and insertion at SS (own check)
     - 80 ps, 350 ps
     - 55.3 ps, 295.2 ps
   * - clock-pin slew at TT (signoff)
     - 60 ps
     - 49.1 ps
   * - clock-tree slew at every tree pin (own check)
     - 100 ps (SDC)
     - 84.8 ps at SS, 84.2 ps at TT, 87.7 ps at FF
   * - scheduled offsets (own check)
     - within 20 ps of the plan
     - within 17 ps, read clocks within 12 ps
   * - IR drop
     - 3%
     - 2.30% VDD, 2.71% VSS
   * - utilization, die
     - 56%, at most 52,500 um2
     - 55.54%, 50,913 um2
   * - container and client rate
     - 103.4 and 103.0 Gb/s
     - 103.56 and 103.13 Gb/s
   * - power on the bench workload
     - no limit
     - 166.4 mW (an estimate, the SRAMs have typical views only)

Hand-off
--------

``make handoff`` writes the views from the final database into build/handoff: GDS, LEF, Liberty
at SS and FF for the func and shift modes (each from a session of its own), the netlist, SPEF of
each corner, the SDC of both modes and the pin table. The integration notes give the clocks, the
port budgets, the insertion delays that the Liberty clock pins carry and the known limits.

Changes since R17
-----------------

- The gate tree has levels of a few short branches in place of one net for each half of the
  block, and both SDCs limit every clock-tree pin to 100 ps (the plan, Clock trees). R17's worst
  tree pin was 278.3 ps at SS.
- The register-file read clocks take their taps by a timed search, and a pin that no tap serves
  gets a level of its own. R17's five late read clocks (21 to 30 ps) are within 12 ps.
- The leaf trim no longer skips leaves with the builder's dummy loads and runs up to six passes.
- The bench counts the start-up re-acquire's break on member 0 apart and fails on any other
  break in the workload run (the plan, Verification).
