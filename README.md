# fiddlehead-bmp

fiddlehead-bmp maps four 100GBASE-R FlexE member streams (128 bits at 805.664 MHz) into
ODUflex containers by bit-synchronous mapping and, on the return side, finds the container
frames, recovers each member's 66b stream and deskews the four members on their alignment
markers. It is one flat block in ASAP7 at 1.0625 GHz with twelve SRAM macros: a 64-word
two-clock FIFO (two register files) and a 512-word skew buffer (one 256x256 SRAM) per member.

![Overview of the routed block](doc/images/overview.png)

The overview is R40's database, the run of record of 2.1 (the commands of `make picture` at c1262bc, run
on R40's build folder), with
each standard cell coloured by its unit: registers keep their RTL hierarchy in their names, and
every other cell takes the unit of the nearest register it feeds. The member streams enter on the
west edge, pass the FIFO register files and leave as containers on the east edge. The returning
containers are framed in the east region, deskewed in the court between the two columns of
skew-buffer SRAMs (whose pins face the court), and sent back out to the west as client streams.
core_clk enters at the middle of the east edge. The spare groups lie among the cells and are drawn
in grey with the ties. The routing metals of the same database are in
[doc/images/routed.png](doc/images/routed.png), and the placed picture of R04 is
[doc/images/placed.png](doc/images/placed.png).

## Status

| release | what it is | signed off by | rebuilt by |
|---|---|---|---|
| 2.1 | a new spin of the base layers from the corrected RTL: MEMBER_ENABLE resets to 0, five defects mended (FIFO start from a late member clock, the release minimum, the joiner's timing, the sink frequency bound, a read across a core reset), the fill target rule's steps 2 to 4 and release target, the three-member block, core_clk at 941.176 ps and the member clocks at 1,241.088 ps; same ports and pin order as 2.0, an outline 2.59 um wider and 4.05 um taller | R40 (c1262bc): SIGNOFF PASS, 29 groups, every own check (runs, R40); R32 (bdf2a9a), before the deskew mends, gave SIGNOFF PASS | `make signoff` at the head |
| 2.0.1 | 2.0 with MEMBER_ENABLE resetting to 0 in metal alone from six spares (the plan, Release 2.0.1); superseded by 2.1 before its run of record | never signed off: development run R28 gave every signoff group but record | `git checkout 37bda06 && make signoff` (eco/ holds its scripts, outside the build and CI) |
| 2.0 | FIFO_WATERMARK in the RTL and spare cells for metal-only fixes (the plan, Release 2.0) | R27: SIGNOFF PASS, 29 groups, every own check; release run at e3b6bb0: SIGNOFF PASS, 30 groups | `git checkout e3b6bb0 && make signoff` |
| 1.1 | 1.0.1 with FIFO_WATERMARK (B+0x11), made as an ECO on the 1.0.1 routed database | R24: SIGNOFF PASS, 30 groups, every own check; release run at d0ce9c1: SIGNOFF PASS, 31 groups | `git checkout d0ce9c1 && make -j2 signoff` (1.1 in build/watermark) |
| 1.0.1 | the block | R21: SIGNOFF PASS, 28 groups; R22 and R24 repeat it with every own check; release runs at b88846b and d0ce9c1 | `git checkout d0ce9c1 && make -j2 signoff` (1.0.1 in build/flow), or `git checkout b88846b && make signoff` |

**Release 2.1 at the head is signed off by R40** (c1262bc). R40 runs the ECO's two rounds and
every stage after them on R39's routed database (`make handoff` at bfd19e5, whose stage inputs up
to routing equal the head's), 8 threads a stage and 14 for the ECO's route rounds, then `signoff
run --record -j 8`: SIGNOFF PASS with 29 groups, setup +10.3 ps at SS and hold +5.0 ps at FF in
func and shift, signoff's slew items with 0 pins over, and every own check passing (runs, R40).
The stages up to routing were not run again for R40; R38 and R39 gave the same figures up to
routing from empty build folders.

The tree stage places and checks only the offsets that it makes. The ECO's first round reads
the whole offset record on the extracted parasitics, through the same measure as make
check-offsets, and gives the late registers of an entry that was not made BUFx16f leaves of their
own, each next to a lightly loaded level net nearby (flow/offset_mend.tcl); the second round
leaves the tree as it is and repairs hold on its wires. In R40 the record's latest sink is +17 ps
(lane[1]'s sink NCO accumulator, +10 to +17 ps, against 20), the tree's slew is at most 92.3 ps
at SS, and core_clk skew is 75.9 ps at SS. R39, the same layout before that mend, failed the
check with that accumulator and lane[0]'s sink NCO carry 25.2 and 20.3 ps late; runs, R40 gives
the cause and the tries. R32 (bdf2a9a), the previous run of record of 2.1, has both defects that
the head mends (fill targets moving with no marker moving, and the three-member tree). The
release notes (doc/release_notes.rst) give each release's changes and figures, and runs/ the
history of the runs.

Release 2.1 takes the 2.0.1 change (MEMBER_ENABLE resets to 0) into the RTL and mends the defects
found at the block's ports: a member clock that first runs after the resets left its FIFO in FILL,
a delay within the deskew window could empty the latest member's skew buffer, a joiner's marker
word left five cycles after the group's, the client NCO increment wrapped past 48 bits, a read
whose acknowledge crossed a core reset returned 0, fill targets moved by a word with no marker
moving (so a group at a window of 0 re-acquired and a change of exactly the window could give a
window miss), and the three-member block read its lowest and highest change past their vectors.
Step 2 of the fill target rule now counts the overhead column's slot as 238/239 of a word at every
container slot and averages each change over 512 cycles, step 3 flags a lag of DESKEW_WINDOW + 1/2
words, step 4 moves a target only by half a word or more, and the release target is the mean fill
over 4,096 cycles in 1/128 words. The measures add 875 um2 of cells, so the core grows to 3,546
sites by 994 rows (die 193.64 x 270.54 um) to keep 56% utilization. Each mend has a bench run that
fails on the RTL before it and passes on the head's. The clocks are constrained at the
specification's periods (941.176 and 1,241.088 ps). The 2.0.1 ECO was superseded before its run of
record.

Open, and known limits:

- R40's stages up to detailed routing are R39's databases; a rebuild of the head from synthesis
  is expected to repeat them, as R39 repeated R38, but was not run.
- The record's latest sink is +17.1 ps at SS, 2.9 ps inside its tolerance of 20. The ECO's model
  of a new leaf (2 ps on its feed, 28 ps through it and 0.15 ps for each um it drives) comes from
  tries on R39's database alone; it put that leaf at +5.5 ps, and its registers came out at +11.8
  to +17.1 ps. The tree stage, which does not
  judge an entry that it does not make against its plan of 0, is not changed, so the ECO alone
  mends such entries. core_clk skew at SS is 75.9 ps against a limit of 80.
- The tree and route stages read the tree's wires by estimate, and only the ECO, on extracted
  parasitics, mends a tree pin near the clock-path limit: clock_level_816601/A read 46.8 ps at SS
  in the tree stage and 101.0 ps routed.
- The ECO's repair session times a new net without its wire until it is routed. Its first round
  left hold at -12.3 ps at FF in R40 (-0.4 in R39), at the scan inputs of the moved registers, and
  the second round, which no longer changes the tree, took it to +5.0 ps. That round prints "0
  nets unrouted for rerouting" after adding 46 hold buffers, and its route round leaves 0
  violations; the message was not investigated.
- The clock tree stage of the head took 1 h 55 min in R36 and 3 h 47 min in R37 with its slew
  checks, and 2 h 7 min in R38, whose tries of a tap re-estimate only the nets they change. The
  offset rounds and the timed memory taps are still most of it (about 81 of R38's 115 min), since
  each choice is timed over the whole design again; only 3 of the 20 planned offsets are made.
- The fill target's dead band of half a word lets a change of less than half a word reach the
  client ports through the sink loop, and a change made just after a group's 512-cycle measure
  waits about 1,900 cycles for the next one; the latter has not been simulated.
- test=container_stop puts one stop in each marker period at a random point, so a stop can begin before the words of the
  one before have caught up, which the container stop figure (interface, Container) does not cover: seeds 49 and 141
  underrun so at windows 36 and above. The bench does not stop a member inside the 4,096-cycle release measure, nor run
  the test at three members.
- R40's sign-off draw of mutants passes (28 of 30, 18 of 20 in control) with four survivors that
  no test kills yet and that were not analysed: bit 6 of lane[2]'s source NCO accumulator inverted
  (rtl/nco48.v), bit 6 of lane[3]'s mapper word parity inverted (rtl/odu_mapper.v), and in control
  lane[1]'s skew-buffer head bit 0 stuck at 1 in its consume condition and lane[2]'s
  'behind_done & ~behind_release' stuck at 1 in its change logic (rtl/skew_buffer.v).
- signoff's mutants group passes (`make function` on c9bca7c), with one new control survivor: the
  change register also loaded at the end of a release measure. No test at the ports can see it,
  because a change is used only once its group measure has set change_ready, which the release
  measure clears. An earlier draw, on 5038333, left the dead band taken only for rising targets
  alive; container delays come in whole slots, so a lead never falls by less than half a word at
  the ports.
- 2.0.1 had no run of record, since 2.1 supersedes it; its check that the rebuilt 2.0 database
  equals R27's (the design review, ME-3) was not made.
- The first metal-only fix took only logic spares (the design review, SP-1). A spare flop on a
  clock leaf and a scan link stays untried, and a change of the size of 1.1 needs a base-layer
  spin.
- R40's hold at FF is +5.0 ps; a top that times the block flat should expect a few ps less
  inside it.
- signoff's drc runs the deck on 112 of the die's 560 windows (R40), and lvs traces metal to the cells'
  pins (the kit has no LVS deck). The SRAMs and register files have typical views only, so power
  and IR drop are estimates. signoff/pending is empty.

Figures of R40 (c1262bc), the run of record of 2.1 at the head:

| target | specification | measured |
|---|---|---|
| clock | 1.0625 GHz (941.2 ps) | setup met in func and shift at SS and FF (signoff); worst +10.3 ps at SS |
| hold | met at the fast corner | met in func and shift (signoff); worst +5.0 ps at FF |
| cells | about 50,000 (limit 150,000 logic cells) | 98,078 synthesized; 106,963 routed, 1,764 of them spares |
| macros | 12 | 12 |
| die area (goal) | at most 52,500 um2 | 52,388 um2 (193.64 x 270.54 um) |
| utilization | 56% | 57.78% routed |
| aspect (height / width) | 1.4 | 1.4016 core |
| spare cells | about 1% of the cell area, a spare of each type near every register | 187.4 um2 (1.14%), 126 groups; every register within 14.47 um |
| container rate | at least 103.4 Gb/s | 103.56 Gb/s (bench workload) |
| client rate | at least 103.0 Gb/s | 103.12 Gb/s (bench workload) |
| SLVT share | at most 35% | 8.38% (8,962 of 106,963 cells) |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30 (93.3%), 18 of 20 (90.0%) |
| coverage | 90% lines and branches | 98.4% lines, 98.2% branches |
| skew | 80 ps per domain | core_clk 75.9, 65.2, 60.1 ps at SS, TT, FF (own check) |
| insertion | 350 ps per domain | core_clk 309.8 ps at SS (own check) |
| clock-tree slew | 100 ps at every tree pin (SDC, own check) | 92.3 ps at SS, 87.3 ps at TT, 87.6 ps at FF |
| scheduled offsets | each entry within 20 ps of its plan | 28 entries, the latest sink +17.1 ps against a plan of 0 (own check, doc/offsets.rst) |
| hold buffers | under 10% of cell area | 2.85% (4,589 cells, 468.4 um2) |
| slew | 320 ps | electrical group passed (signoff) |
| IR drop | 3% | 2.63% VDD, 2.57% VSS |
| power | (no limit) | 171.74 mW on the bench workload, the macros counted about twice (see the plan) |

The figures of release 2.0 (R27) are in the release notes.

## Build and test

The test command is `make ci`. It runs the model's tests, the source loop's latency bench
(`make latency`), the bench's three-member test on a copy of the RTL with MEMBERS 3 (`make
three-members`), `signoff run --only lock,design,bench,mutants,coverage` (the twelve runs of
design.json and the [[extra_bench]] runs of signoff/fiddlehead_bmp.toml), the flow through placement with the spare cells (`make place`), the floorplan, scan and spare check
(`make check-floorplan`), the spare checks on a bad copy (`make check-spare-faults`), the
used-spare list on good and bad copies (`make check-used-spare-faults`) and `signoff run --early`
on the placed database.

| target | what it does |
|---|---|
| `make synth` | ORFS synthesis into build/flow |
| `make floorplan pdn scan place` | the project's stages, each saving a database; placement adds the spare groups |
| `make check-floorplan` | utilization, aspect, keep-outs, pin sides and order, macro orientation, routing layers, chains, spares |
| `make check-spare-faults` | the spare checks on a bad copy of the placed database, which must fail |
| `make early` | `signoff run --early` on the placed database |
| `make function` | signoff's function checks on the RTL |
| `make cts route eco final` | clock trees and scheduled offsets, global and detailed route, the ECO on the routed database in two rounds (the first also mends the tree's slew and the offset record, the second repairs on a tree that no longer moves; each judged in signoff's six timing views, flow/timing_view.tcl), GDS |
| `make handoff` | hand-off views in build/handoff: GDS, LEF, Liberty at SS and FF for func and shift (each from a session of its own), netlist, SPEF of each corner, SDC of both modes, the pin table |
| `make signoff` | everything above from synthesis, then `signoff run` and the project's own checks, with both verdicts |
| `make check-used-spare-faults` | the spare check with a list of used spares on good and bad copies of the placed database |
| `make own-checks` | the project's checks of what signoff does not measure: clock skew and insertion per domain and corner, the slew at every clock-tree pin against the SDC's clock-path limit at SS, TT and FF, the offset table and each offset within 20 ps of its plan, the pin table, the hand-off views' consistency, SLVT share, hold-buffer area, barred cell masters, utilization and aspect, the spare cells, scan shift through every chain, four-state outputs after reset |
| `make offset-table` | rewrites the generated offset table in doc/offsets.rst from the routed database |
| `make pin-table` | rewrites the generated pin table in doc/pins.rst from the routed database |
| `make latency` | the source loop's latency bench (DR-11) |
| `make three-members` | test=three_members on the three-member block, built from a copy of the RTL with MEMBERS 3 |
| `make picture` | the overview picture (cells coloured by unit) from the routed database and the routed picture from the GDS, in doc/images |
| `make power-sources` | rewrites the IR feed points in signoff/power_sources.toml from the power grid |

Tools needed: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, Python 3
with pytest and the klayout module (`$PYTHON_EXE`), ImageMagick for the pictures.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the block's Verilog, one module per file; rtl/models holds the register file's simulation model |
| tb/ | the top-level self-checking bench and the source loop's latency bench |
| model/, tests/ | the Python reference model and its tests; tests/faults holds the planted faults and tests/cases the bad inputs of the own checks |
| constraints/ | SDC for the func and shift modes |
| flow/ | ORFS synthesis settings and the project's OpenROAD stages |
| signoff/ | the sign-off configuration, the locked limits, the pending list and the own checks; fiddlehead_bmp_member_enable.toml is the 2.0.1 configuration, used only at 37bda06 |
| eco/ | the 2.0.1 metal-only ECO (patch, make rules, scripts, list of used spares), outside the build and CI; it runs at 37bda06 (`git checkout 37bda06 && make signoff`) |
| doc/ | the plan (specification), the interface, the design review, integration notes |
| runs/ | the run table and records |
