fiddlehead-bmp release notes
============================

Release 2.1
-----------

Release 2.1 is a new spin of the base layers from corrected RTL, with the ports and pin order of
2.0 and an outline 2.59 um wider and 4.05 um taller. Its layout of the RTL at the head is R40, which
gives SIGNOFF PASS and passes every own check (Sign-off status below).

What changes and why
~~~~~~~~~~~~~~~~~~~~

- MEMBER_ENABLE resets to 0, the change that 2.0.1 was to make in metal, now in the RTL, the model
  and the bench. Software enables the members after it has set the other registers (the
  integration notes, Release 2.1).
- The source FIFO's flush handshake works from any state of the write side when a member clock
  first runs after the resets. The read side waits with its request low for a low acknowledge,
  takes the acknowledge that answers its request, and leaves FLUSH only with the write side armed.
- A release and a join need DESKEW_WINDOW + 4 words behind every marker, at least 8, so that the
  latest member absorbs any change that step 3 accepts.
- A joiner's marker word leaves in the group's opening cycle. Its client NCO follows the group's
  while it waits, and every member's release target is measured from the cycle that its marker
  word is read out.
- Step 2 of the fill target rule counts each member's change in 1/128 words from its marker's
  first bit, with the overhead column's slot counted as 238/239 of a word at every container slot,
  and averages it over 512 cycles against the member's mean fill after its release or join. Step
  3 flags a lag of DESKEW_WINDOW + 1/2 words or more, so a change of up to the window is never a
  miss and one of the window + 1 words always is. Step 4 moves a target only when the lead has
  changed by half a word or more, and sets none in a group that re-acquires. With no marker
  moving, the targets no longer move and a group at a window of 0 no longer re-acquires.
- The release target is the mean fill over the 4,096 cycles after the release or join, in 1/128
  words, and the sink loop steers only from then on, with the fraction in its error. SKEW_FILL
  shows the target rounded to whole words.
- At three members the lowest and highest change no longer read past their vectors, which gave
  window misses in most marker groups.
- The core grows to 3,546 sites by 994 rows (191.48 x 268.38 um, die 193.64 x 270.54 um, 52,388
  um2) for the 875 um2 of cells that the deskew measures add, so that it keeps 56% utilization.
- Deskew control takes the lowest and highest changes as a tree of pairs, and registers the
  client NCOs' leader and follow flag from the next member modes, for setup at 941.176 ps. Neither
  changes behaviour: yosys (equiv_make, equiv_simple, equiv_induct -seq 2) proved the new
  deskew_control equal at its ports to that of 660df79.
- ctx_freqN stays at or below 0x3DE1E1, so the client NCO's increment never wraps past 48 bits.
- ack_rdata has no reset, so a read whose acknowledge crosses a core reset returns its value, and
  reg_port's held request fields keep theirs through reg_rst_n.
- core_clk is constrained at 941.176 ps and the member clocks at 1,241.088 ps, the specification's
  periods.
- The bench gains [[extra_bench]] runs, one or two for each mend, and split_ppm judges the
  window miss in words as step 3 does. test=steady_targets holds the targets and the mean ctx_freq
  with containers off nominal, test=container_stop measures the stop that the latest member
  absorbs, whole_window_step runs each container cadence at a phase of its own, and ``make
  three-members`` (in CI) runs test=three_members on the three-member block.
- write_armed, which the FIFO mend brings into core_clk, is declared as a crossing.
- The 2.0.1 ECO's make rules leave the build and CI. Its patch, scripts and configuration stay in
  eco/ and signoff/ and run at 37bda06 (``git checkout 37bda06 && make signoff``).

Sign-off status
~~~~~~~~~~~~~~~

R40 (c1262bc) is the run of record of 2.1: the ECO's two rounds and every stage after them on R39's
routed database, whose stage inputs up to routing equal the head's, then ``signoff run --record
-j 8``. It gives SIGNOFF PASS with 29 groups (setup +10.3 ps at SS, hold +5.0 ps at FF), and
every own check passes (runs, R40). R39 (``make handoff`` at bfd19e5) gave SIGNOFF PASS too, but
the own check of the offset record failed on it: lane[1]'s sink NCO accumulator and lane[0]'s
sink NCO carry, with no offset made, hung on late leaves of core_clk's west subtree, 25.2 and
20.3 ps off their plan of 0 against a tolerance of 20 ps. R40's ECO moves such registers to leaves
of their own in its first round and leaves the tree as it is in its second; the record's latest
sink is +17 ps (doc/offsets.rst). R32 (bdf2a9a), the previous run of record of 2.1, has both
deskew defects that the head mends, and its figures do not describe the head.

Release 2.0
-----------

Release 2.0 is the block at the commit that adds the release run's verdict below. It is a new spin
of the base layers: FIFO_WATERMARK in the RTL and spare cells for metal-only fixes, with the ports,
pin order and outline of 1.1, so that the chip takes it as a drop-in. Every figure in it comes from
R27, ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit c2f30e9 with an empty build
folder, an empty HOME and the locked limits beside the clone, 8 threads a stage, run from synthesis
to both verdicts without a stop and with nothing heavy beside it (runs/r27). The release run's
commit, e3b6bb0, changes no input of any stage of R27, which runs/r27 shows by the stage input
digests.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- FIFO_WATERMARK (B+0x11 per member) is ordinary RTL (rtl/fill_watermark.v, one per member in the
  register file's member block), model and bench, synthesized with the rest. The RTL was frozen
  before 1.0.1; it changes after the freeze because a new spin of the base layers must carry the
  1.1 change (the plan, Release 2.0).
- The bench keeps twelve runs. The watermark sequence runs in test=ppm_minus after that run's own
  checks, from a core reset with member 3 held, so every check of 1.1's test=watermark and of
  test=ppm_minus is on one of the twelve runs, on the RTL and on the netlists. The five watermark
  faults of 1.1 are [[fault]] entries of signoff/fiddlehead_bmp.toml; test=registers catches each.
- Spare cells for metal-only fixes: 116 groups of 14 cells placed by flow/spares.tcl after global
  placement (1,624 cells, 172.5 um2, 1.17% of the cell area), each with an SDFHx1, two INVx1,
  BUFx2, NAND2x1, NOR2x1, AO21x1, AOI21x1, OAI21x1, OA211x2, XNOR2x2, HB4xp67 and its own TIEHI
  and TIELO. Inputs are tied, outputs float, the logic spares and ties are dont_touch, and the
  flops are free of it and on no clock tree or scan chain. Every register has a spare of each type
  within 14.30 um. The integration notes give the table and the procedure of a metal-only fix.
- The 1.1 ECO's patch, stage, configuration, make targets and CI steps have left the head.
- Flow changes that the new netlist needed: the tree stage's gate balance takes more passes, the
  source loop's scheduled offset is measured and mended in the tree stage instead of counted in
  delay buffers, a register-tree net over 75 ps at SS gets a copy of its driver, and the timing
  ECO reads the extracted parasitics again after its incremental route starts (the plan, Clock
  trees and Timing ECO; runs/r25 and runs/r26).

Rebuilding 1.0.1 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

The 1.1 ECO no longer builds at the head. Both earlier releases rebuild from their release
commits:

- 1.1: ``git checkout d0ce9c1 && make -j2 signoff``, with the 1.1 database in build/watermark.
- 1.0.1: the same command builds it in build/flow; or ``git checkout b88846b && make signoff``.

Sign-off status
~~~~~~~~~~~~~~~

signoff's verdict in R27 is **SIGNOFF PASS** for fiddlehead_bmp, 29 groups passed (frozen,
antenna, rebuilt, levels not applicable; record not applicable since the run wrote the rows), the
five watermark faults among them. Every own check passed in the same run (292 lines), the spare
checks, the committed offset and pin tables (doc/offsets.rst, doc/pins.rst) and the hand-off views
among them. signoff/pending is empty.

``signoff run signoff/fiddlehead_bmp.toml --release`` at e3b6bb0 (R27's csv rows, no stage input
changed) on R27's build gives **SIGNOFF PASS, 30 groups** for fiddlehead_bmp, the lock and the
record check among them (runs/r27).

Main figures
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Specification
     - 2.0 (R27)
     - 1.1 (R24)
   * - setup at SS, TT, FF (signoff, func)
     - met
     - +8.2, +148.6, +205.3 ps
     - +14.7, +149.3, +205.3 ps
   * - hold at FF, TT, SS (signoff, func and shift)
     - met
     - +5.0, +10.5, +21.2 ps
     - +5.0, +9.4, +16.5 ps
   * - core_clk skew and insertion at SS (own check)
     - 80 ps, 350 ps
     - 54.1 ps, 288.4 ps
     - 55.1 ps, 296.2 ps
   * - clock-tree slew at every tree pin (own check)
     - 100 ps (SDC)
     - 71.0 ps at SS, 66.7 ps at TT, 67.9 ps at FF
     - 83.8 ps at SS, 83.2 ps at TT, 86.7 ps at FF
   * - scheduled offsets (own check)
     - within 150 ps, and 20 ps of the plan
     - every entry within 20 ps
     - every entry within 20 ps
   * - hold cells (own check)
     - under 10% of cell area
     - 1.65% (2,392 cells, 244.1 um2)
     - 2.00% (2,853 cells, 291.0 um2)
   * - data slew (signoff)
     - 320 ps
     - 306.3 ps at SS, 276.4 ps at FF
     - 318.0 ps at SS (a patch cell), 314.4 ps at FF
   * - utilization, die
     - 56%, at most 52,500 um2
     - 56.05%, 50,913 um2
     - 55.72%, 50,913 um2
   * - cells
     - about 50,000
     - 87,309 synthesized, 93,717 placed (1,624 spares), 18,039 registers
     - 87,609 synthesized, 92,114 placed, 18,039 registers
   * - spare cells
     - about 1% of the cell area, a spare of each type within about 15 um of every register
     - 116 groups, 1,624 cells, 172.5 um2 (1.17%), 14.30 um
     - none
   * - scan chains (own check, shift through every chain)
     - 16, no mixed domains
     - 4 x 172, 91, 10 x 1,569, 1,570
     - 4 x 172, 91, 8 x 1,564, 1,591, 1,577, 1,580
   * - SLVT share
     - at most 35%
     - 7.87%
     - 7.05%
   * - coverage, mutants
     - 90%; 26 of 30 and 14 of 20
     - 98.2% and 97.5%; 26 of 30 and 18 of 20
     - 98.2% and 97.5%; 26 of 30 and 18 of 20
   * - container and client rate
     - 103.4 and 103.0 Gb/s
     - 103.56 and 103.13 Gb/s
     - 103.56 and 103.13 Gb/s
   * - IR drop
     - 3%
     - 2.30% VDD, 2.70% VSS
     - 2.30% VDD, 2.71% VSS
   * - wire length (signoff)
     - 
     - 818,819 um
     - 819,124 um
   * - power on the bench workload
     - no limit
     - 166.52 mW (an estimate, the SRAMs have typical views only)
     - 166.62 mW

Hand-off
~~~~~~~~

``make handoff`` writes the 2.0 views from the final database into build/handoff: GDS, LEF,
Liberty at SS and FF for the func and shift modes (each from a session of its own, from an SDC
without set_driving_cell), the netlist, SPEF of each corner, the SDC of both modes and the pin
table. The own check of R27's views passed (44 items): the Liberty clock pins carry the measured
insertion (core_clk 133.2 to 286.2 ps at SS and 99.9 to 206.3 ps at FF), and the latency views count
18,051 register clock pins on a clock with the 116 tied spare flops apart. The pins, the die and the
LEF's outline are those of 1.1.

Known limits
~~~~~~~~~~~~

- No trial metal-only fix has been made on the spares (design review SP-1). The spares serve a
  few gates and a flop or two beside their registers; a change of the size of 1.1 needs a spin of
  the base layers.
- Setup at SS is +8.2 ps, 6.5 ps less than 1.1's, since 2.0 is placed, clocked and routed afresh.
- Lane 0's and lane 3's framer window gates stay 20 and 24 ps late in the tree stage, with no
  earlier tap; core_clk's skew is 54.1 ps at SS against 80.
- The ECO's 108 new cells showed "0 nets unrouted for rerouting"; its route round left 0
  violations and signoff's lvs, routing and parasitics passed on the database, but the message was
  not traced further.
- signoff's drc runs the deck on 108 of the die's 540 windows, and lvs traces metal to the cells'
  pins (the kit has no LVS deck). The SRAMs and register files have typical views only, so power
  and IR drop are estimates.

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
