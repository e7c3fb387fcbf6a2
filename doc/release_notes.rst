fiddlehead-bmp release notes
============================

Release 1.1
-----------

Release 1.1 is the block at the commit that adds the release runs' verdicts below. Every figure
in it comes from R24,
``make -j2 signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 52f0abf with an empty build
folder, an empty HOME and the locked limits beside the clone, 8 threads a stage, run from synthesis
through the 1.0.1 database and the ECO to all four verdicts without a stop (runs/r24). The release
commit changes no input of any stage of R24, which runs/r24 shows by the stage input digests.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- One register in each member's block, FIFO_WATERMARK at B+0x11: the lowest (6:0) and highest
  (22:16) FIFO_FILL seen in RUN since the last clear, reset 0x0000_007F, cleared by any write, so
  that the source loop's fill excursion can be read in a system (the interface document, the plan,
  Fill watermark ECO). Release 1.0.1 reads 0 there. Nothing else changes at the ports or in the
  other registers, and the timing targets are those of 1.0.1.
- The change is an ECO on the 1.0.1 routed database, so that the outline, the pins, the placement
  and the clock tree of the signed-off block stay as they are. eco/watermark.patch holds the RTL,
  model and bench changes, applied to a copy of the sources under build/watermark; the copy's
  synthesis is what the equivalence check compares. eco/watermark.tcl instances the patch's logic
  (eco/watermark_logic.v, mapped by Yosys with the flow's cells) into the routed database: the 56
  new flops hang on the nearest ungated core_clk leaves, at most four a leaf, and are stitched
  into the core_clk scan chains ahead of their nearest flops; only the patch's 112 endpoints are
  repaired there, with a 50 ps margin, and its nets are routed incrementally. The release flow's
  timing ECO (signoff's six views), final stage and hand-off views then run on that database, with
  every start cell kept in its place.
- The ECO has its own configuration, signoff/fiddlehead_bmp_watermark.toml (fiddlehead_bmp-watermark):
  the same locked limits, a [frozen] table against the 1.0.1 routed database, goals from the
  patch's size, five faults in the new logic, and test=watermark +seed=15 among the patched
  design's twelve runs in place of test=ppm_minus (kept as an extra bench there, and one of
  1.0.1's own runs).
- The 1.0.1 flow rebuilds the 1.0.1 database as it was signed off: R24's 1.0.1 part gives R21's
  figures and matches the committed 1.0.1 tables.

Sign-off status
~~~~~~~~~~~~~~~

signoff's verdicts in R24 are **SIGNOFF PASS** for fiddlehead_bmp-watermark (30 groups passed,
frozen, goals and the five faults among them; antenna, rebuilt, levels and record not applicable,
the record because the run wrote the rows) and **SIGNOFF PASS** for fiddlehead_bmp (28 groups). The
project's own checks passed on both databases in the same run, the committed offset and pin tables
of both among them (doc/offsets.rst, doc/pins.rst, doc/offsets_watermark.rst,
doc/pins_watermark.rst). signoff/pending is empty.

``signoff run --release`` at d0ce9c1 (R24's csv rows, no stage input changed) on R24's build
gives **SIGNOFF PASS, 31 groups** for fiddlehead_bmp-watermark and **SIGNOFF PASS, 29
groups** for fiddlehead_bmp, the lock and the record check among them (runs/r24).

[frozen] figures and goals
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO configuration keeps the ports, pins, pin order, outline, placement and clock tree of the
1.0.1 routed database, with the 56 new flops as the only exception (new sinks of the core_clk
register tree). The goals bound the change by the patch's synthesized size, P = 550 cells.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Bound
     - R24
   * - ports, pins, pin order, outline, placement
     - no change
     - 0 changes each
   * - clock tree
     - no change but the new flops
     - 56 new sinks, no other change
   * - cells added
     - at most 2 P (1,100)
     - 634 (613 in the functional stage, 21 in the timing ECO)
   * - cells removed
     - at most 0.1 P (55)
     - 0
   * - cells moved
     - 0
     - 0 (7 resized in place)
   * - nets rerouted
     - at most 4 P (2,200)
     - 946
   * - faults in the new logic
     - each caught
     - 5 of 5, by test=registers

Main figures
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Specification
     - 1.1 (R24)
     - 1.0.1 (R24)
   * - setup at SS, TT, FF (signoff, func)
     - met
     - +14.7, +149.3, +205.3 ps
     - +15.1, +150.0, +206.6 ps
   * - hold at FF, TT, SS (signoff, func and shift)
     - met
     - +5.0, +9.4, +16.5 ps
     - +5.0, +9.9, +17.1 ps
   * - core_clk skew and insertion at SS (own check)
     - 80 ps, 350 ps
     - 55.1 ps, 296.2 ps
     - 54.4 ps, 295.2 ps
   * - clock-pin slew at TT (signoff)
     - 60 ps
     - 48.5 ps
     - 48.5 ps
   * - clock-tree slew at every tree pin (own check)
     - 100 ps (SDC)
     - 83.8 ps at SS, 83.2 ps at TT, 86.7 ps at FF
     - the same
   * - port registers from the mean, core_clk at SS (signoff)
     - 47.1 ps
     - 29.4 ps
     - 30.2 ps
   * - scheduled offsets (own check)
     - within 20 ps of the plan
     - every entry within 20 ps
     - every entry within 20 ps
   * - hold cells (own check)
     - under 10% of cell area
     - 2.00% (2,853 cells, 291.0 um2)
     - 1.99% (2,832 cells, 288.9 um2)
   * - slew (signoff)
     - 320 ps
     - 318.0 ps at SS (a patch cell), 314.4 ps at FF
     - 309.2 ps at SS, 314.4 ps at FF
   * - IR drop
     - 3%
     - 2.30% VDD, 2.71% VSS
     - 2.30% VDD, 2.71% VSS
   * - utilization, die
     - 56%, at most 52,500 um2
     - 55.72%, 50,913 um2
     - 55.55%, 50,913 um2
   * - cells
     - about 50,000
     - 87,609 synthesized, 92,114 placed, 18,039 registers
     - 86,588 synthesized, 91,480 placed, 17,983 registers
   * - scan chains (own check, shift through every chain)
     - 16, no mixed domains
     - 4 x 172, 91, 8 x 1,564, 1,591, 1,577, 1,580
     - 4 x 172, 91, 11 x 1,564
   * - SLVT share
     - at most 35%
     - 7.05%
     - 7.06%
   * - coverage, mutants
     - 90%; 26 of 30 and 14 of 20
     - 98.2% and 97.5%; 26 of 30 and 18 of 20
     - 98.2% and 97.5%; 26 of 30 and 19 of 20
   * - container and client rate
     - 103.4 and 103.0 Gb/s
     - 103.56 and 103.13 Gb/s
     - 103.56 and 103.13 Gb/s
   * - power on the bench workload
     - no limit
     - 166.62 mW (an estimate, the SRAMs have typical views only)
     - 166.45 mW

Hand-off
~~~~~~~~

``make eco-handoff`` writes the 1.1 views from the ECO's final database into build/watermark/handoff:
GDS, LEF, Liberty at SS and FF for the func and shift modes (each from a session of its own), the
netlist, SPEF of each corner, the SDC of both modes and the pin table. The own check of the views
passed (44 items): the Liberty clock pins carry the measured core_clk insertion, 165.9 to 294.7 ps
at SS and 117.0 to 223.0 ps at FF. The pins, the die and the LEF of 1.1 are those of 1.0.1.

Known limits
~~~~~~~~~~~~

- A clear keeps the fill of its own cycle; that is not seen at the ports, and rests on the model's
  test and the RTL (the plan, Fill watermark ECO).
- test=ppm_minus is not among the ECO configuration's own runs (the bench holds twelve), so the
  1.1 netlist's gate-level simulation does not run it; it runs on the 1.0.1 netlist, and the
  equivalence check proves the 1.1 netlist against the patched RTL.
- Neither configuration's mutant draw hit the watermark logic; the five faults cover it.
- The worst slew, 318.0 ps at SS against 320 ps, is on a patch cell's input.


Release 1.0.1
-------------

Release 1.0.1 is the block at the commit that adds this section. Every figure in it comes from
R21, ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 698f3f3 with an empty
build folder, an empty HOME and the locked limits beside the clone, run from synthesis to its
verdict without a stop (runs/r21). The release commit changes no input of any stage of R21, which
runs/r21 shows by the stage input digests.

Sign-off status
~~~~~~~~~~~~~~~

signoff's verdict in R21 is **SIGNOFF PASS**, 28 groups passed, the lock among them, and no
pending row. The project's own checks in the same run passed except one: the comparison of the
generated offset table, which read R19's table still committed at the run's commit (R21's route
differs from R19's, so ten achieved offsets moved by 1 or 2 ps). At the release commit, which
holds the table written from R21's final database, ``make check-offsets`` and ``make check-pins``
on that database pass. One run with every own check passing would take a repeat of R21 at the
release commit; it has not been run.

``signoff run signoff/fiddlehead_bmp.toml --release`` at the release commit (b88846b) on R21's
build gives **SIGNOFF PASS**, 29 groups passed, the lock and the record check among them
(runs/r21).

R22 repeated R21 in a fresh clone of 5ef41e2 (the release commit and its record, no stage input
changed), with an empty build folder, an empty HOME and the locked limits beside it, without a
stop. signoff gave SIGNOFF PASS with 28 groups, and every own check passed in the same run, the
offset and pin table comparisons among them. Its figures equal R21's (runs/r22).

Closed in 1.0.1 and earlier
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Hold at the inputs (R21). Release 1.0 missed hold at scan_in[7] by 5.9 ps at FF; the items below
  under Changes since 1.0 give the cause and the fix. On R21's database the ECO's views equal
  signoff's worst setup and hold in all six, and every timed input has at least 6.0 ps of hold at
  FF (runs/r21_input_hold.csv).
- The slew at every clock-tree pin (limit 100 ps in both SDCs) and the register-file read clocks
  within their plan (R19).
- The bench's workload run shows one break on member 0. It is the start-up re-acquire that the
  interface document requires when later members join late; the bench counts it apart and fails
  on any other break (the plan, Verification).
- RTL freeze at commit 82ca5da. One change came after it, for second review case 2 (commit
  46879fa, the fill targets follow each marker group), with its own bench run; coverage (98.2% of
  lines, 97.5% of branches) and mutants (26 of 30) held. R06 to R08 were made from a placement of
  the RTL before the freeze (see their correction).

Changes since 1.0
~~~~~~~~~~~~~~~~~

- Hold at the inputs (release 1.0's open row: scan_in[7], -5.9 ps at FF and -1.6 ps at TT). The
  ECO read the SDC before any parasitics, so the port budgets counted from reference registers
  chosen on a tree without wires, and it timed two corners of the func mode only. It read every
  input path 2.5 to 10.5 ps better than signoff and reported the miss met (runs/r20). The ECO now
  judges signoff's six views, func and shift at SS, TT and FF, each in a session of its own with
  the parasitics read first, and its repair session reads the parasitics of all three corners
  before the SDC. On R21's database the views equal signoff's worst setup and hold in all six
  (runs/r21).
- Inputs under the ECO's 5 ps hold margin in any view get delay cells between the port and its
  loads, placed at the port, so that no clock arrival moves (the plan, Hold at the input ports).
  Every input carries the reference register's early-to-late spread, about 27 ps at FF; R21
  delayed three inputs, and every timed input now has at least 6.0 ps at FF and 16.4 ps at TT.
- Shift mode is timed in the flow with run-time copies of the sequential libraries in which the
  clock gates' falling arc has no condition, since the timer clocks no register behind a clock
  gate with SE held at 1.
- The route stage estimates the tree's wires before it reads the SDC, so its hold repair counts
  from the same kind of reference registers; it covered scan_in[7] (+36.5 ps at FF in R21).
- The tree stage writes its chain order to cts_scan_chains.txt and leaves the placement stage's
  scan_chains.txt as it is, so a stage redone in a kept folder reads what a clean run reads.
- The own check's clock-tree slew at FF above SS is explained: the FF library gives the leaf
  buffers' inputs 28% more capacitance on the same extracted wire (runs/r20).
- Records give paths relative to the checkout.

Main figures
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Specification
     - R21
   * - setup at SS (signoff)
     - met
     - +15.1 ps
   * - hold at FF, TT, SS (signoff, func and shift)
     - met
     - +5.0, +9.9, +17.1 ps
   * - core_clk skew and insertion at SS (own check)
     - 80 ps, 350 ps
     - 54.4 ps, 295.2 ps
   * - clock-pin slew at TT (signoff)
     - 60 ps
     - 48.5 ps
   * - clock-tree slew at every tree pin (own check)
     - 100 ps (SDC)
     - 83.8 ps at SS, 83.2 ps at TT, 86.7 ps at FF
   * - port registers from the mean, core_clk at SS (signoff)
     - 47.1 ps
     - 30.2 ps
   * - scheduled offsets (own check)
     - within 20 ps of the plan
     - within 17 ps, read clocks within 10 ps
   * - hold cells (own check)
     - under 10% of cell area
     - 1.99% (2,832 cells, 288.9 um2)
   * - IR drop
     - 3%
     - 2.30% VDD, 2.71% VSS
   * - utilization, die
     - 56%, at most 52,500 um2
     - 55.55%, 50,913 um2
   * - cells
     - about 50,000
     - 86,588 synthesized, 91,480 placed
   * - container and client rate
     - 103.4 and 103.0 Gb/s
     - 103.56 and 103.13 Gb/s
   * - power on the bench workload
     - no limit
     - 166.45 mW (an estimate, the SRAMs have typical views only)

Release 1.0
-----------

Release 1.0 is the block at the commit that adds these notes. It maps four 100GBASE-R FlexE
members into ODUflex containers and back, with frame alignment, 66b block lock and deskew, in
one flat ASAP7 block at 1.0625 GHz with twelve SRAM macros. Every figure below comes from R19,
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build folder and an empty
HOME, whose commit is ff8d0e9 (runs/r19 gives its course), unless a line names another run. The
release commit changes no input of any stage of R19, which runs/r19 shows by the stage input
digests.

Sign-off status
~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~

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
~~~~~~~~

``make handoff`` writes the views from the final database into build/handoff: GDS, LEF, Liberty
at SS and FF for the func and shift modes (each from a session of its own), the netlist, SPEF of
each corner, the SDC of both modes and the pin table. The integration notes give the clocks, the
port budgets, the insertion delays that the Liberty clock pins carry and the known limits.

Changes since R17
~~~~~~~~~~~~~~~~~

- The gate tree has levels of a few short branches in place of one net for each half of the
  block, and both SDCs limit every clock-tree pin to 100 ps (the plan, Clock trees). R17's worst
  tree pin was 278.3 ps at SS.
- The register-file read clocks take their taps by a timed search, and a pin that no tap serves
  gets a level of its own. R17's five late read clocks (21 to 30 ps) are within 12 ps.
- The leaf trim no longer skips leaves with the builder's dummy loads and runs up to six passes.
- The bench counts the start-up re-acquire's break on member 0 apart and fails on any other
  break in the workload run (the plan, Verification).
