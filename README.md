# fiddlehead-bmp

fiddlehead-bmp maps four 100GBASE-R FlexE member streams (128 bits at 805.664 MHz) into
ODUflex containers by bit-synchronous mapping and, on the return side, finds the container
frames, recovers each member's 66b stream and deskews the four members on their alignment
markers. It is one flat block in ASAP7 at 1.0625 GHz with twelve SRAM macros: a 64-word
two-clock FIFO (two register files) and a 512-word skew buffer (one 256x256 SRAM) per member.

![Overview of the routed block](doc/images/overview.png)

The overview is the release 2.1 database of R32 (the commands of `make picture`, run on R32's build
folder of bdf2a9a), with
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
| 2.1 | a new spin of the base layers from the corrected RTL: MEMBER_ENABLE resets to 0, five defects mended (FIFO start from a late member clock, the release minimum, the joiner's timing, the sink frequency bound, a read across a core reset), core_clk at 941.176 ps and the member clocks at 1,241.088 ps; same ports, pin order and outline as 2.0 | not yet: its layout R30 (660df79) misses setup by 63.9 ps at SS and was not signed off (runs/r30) | `make signoff` at the head |
| 2.0.1 | 2.0 with MEMBER_ENABLE resetting to 0 in metal alone from six spares (the plan, Release 2.0.1); superseded by 2.1 before its run of record | never signed off: development run R28 gave every signoff group but record | `git checkout 37bda06 && make signoff` (eco/ holds its scripts, outside the build and CI) |
| 2.0 | FIFO_WATERMARK in the RTL and spare cells for metal-only fixes (the plan, Release 2.0) | R27: SIGNOFF PASS, 29 groups, every own check; release run at e3b6bb0: SIGNOFF PASS, 30 groups | `git checkout e3b6bb0 && make signoff` |
| 1.1 | 1.0.1 with FIFO_WATERMARK (B+0x11), made as an ECO on the 1.0.1 routed database | R24: SIGNOFF PASS, 30 groups, every own check; release run at d0ce9c1: SIGNOFF PASS, 31 groups | `git checkout d0ce9c1 && make -j2 signoff` (1.1 in build/watermark) |
| 1.0.1 | the block | R21: SIGNOFF PASS, 28 groups; R22 and R24 repeat it with every own check; release runs at b88846b and d0ce9c1 | `git checkout d0ce9c1 && make -j2 signoff` (1.0.1 in build/flow), or `git checkout b88846b && make signoff` |

**Release 2.0 is the block as signed off.** The figures and pictures below are those of R27, the
run of record of 2.0 (`make signoff SIGNOFF_FLAGS=--record` in a fresh clone of c2f30e9, runs/r27).
The release notes (doc/release_notes.rst) give each release's changes and figures, and runs/ the
history of the runs.

**The head is release 2.1, in development and not signed off.** Its RTL takes the 2.0.1 change
(MEMBER_ENABLE resets to 0) and mends five defects found at the block's ports: a member clock that
first runs after the resets left its FIFO in FILL, a delay within the deskew window could empty the
latest member's skew buffer, a joiner's marker word left five cycles after the group's, the client
NCO increment wrapped past 48 bits, and a read whose acknowledge crossed a core reset returned 0.
Each has a bench run that fails on the RTL before the mend and passes on the head's, and the
interface document and integration notes state the corrected rules. The clocks are constrained at
the specification's periods (941.176 and 1,241.088 ps). At d718d04 lock, design, bench (20 runs),
coverage (98.2% lines, 98.0% branches) and mutants (28 of 30, 19 of 20) pass. The layout R29 of
a865faf reached the clock tree (+9.1 ps of setup at SS) and was cut short in routing (runs/r29).
Since 660df79 step 3 of the fill target rule counts each member's change from its marker's first
bit and allows for the cadence phase of its counts, and step 4 sets no target in a group that
re-acquires. The layout R30 of 660df79, whose RTL the head keeps, reached the hand-off views with
setup 63.9 ps short at SS (the wider compare of step 3) and hold met, so it is not signed off and
has no figures of record (runs/r30). The 2.0.1 ECO was superseded before its run of record.

Open, and known limits:

- 2.1 is not signed off. Its layout R30 misses setup by 63.9 ps at SS (TNS -1.86 ns) in the flow's ECO
  report on extracted parasitics, from deskew.mode through the minimum and maximum of the four 18-bit
  changes; those need restructuring and a new layout. signoff's timing groups on R30 (run r30t,
  at 660df79's configuration) pass but for setup/func/SS: -63.9 ps, 66 of 38,121 endpoints, TNS
  -1.862 ns, from deskew.sampled[0] to deskew.highest_change[10]. At 3a95973 signoff's lock,
  design, bench (20 runs), coverage and mutants groups pass (`make function`; lines 97.8% and
  branches 97.3% by the design's own bench). The other groups did not run on R30.
- The step 3 mend is partial (the integration notes, Known limits). The overhead column's slot
  still adds a word to some changes, and step 4 follows the counts' jitter, so with no marker
  moving a group at a window of 0 re-acquires in some marker periods, and a change of exactly the
  window can give a window miss. These runs fail on the head and are listed misses:
  `+test=steady_window_zero` at seeds 2 to 8, and `+test=whole_window_step` at seeds 4, 12, 13,
  18, 23, 26, 36, 54, 65, 75, 76, 78, 90, 91, 102, 117 and 121 (of 1 to 128). They are not in
  signoff's extra runs, since a failing run there fails the mutants group; seeds 1 and 56 of the
  two tests pass and are. Its ports, pin
  order and outline come from the unchanged floorplan and pin scripts, but the pin-table check on
  its routed database is still to run.
- 2.0.1 had no run of record, since 2.1 supersedes it; its check that the rebuilt 2.0 database
  equals R27's (the design review, ME-3) was not made.
- The first metal-only fix took only logic spares (the design review, SP-1). A spare flop on a
  clock leaf and a scan link stays untried, and a change of the size of 1.1 needs a base-layer
  spin.
- In 2.0 (R27) setup at SS is +8.2 ps, 6.5 ps less than 1.1's, and lane 0's and lane 3's framer
  window gates stay 20 and 24 ps late in the tree stage with no earlier tap.
- signoff's drc runs the deck on 108 of the die's 540 windows, and lvs traces metal to the cells'
  pins (the kit has no LVS deck). The SRAMs and register files have typical views only, so power
  and IR drop are estimates. signoff/pending is empty.

Figures of release 2.0 (R27):

| target | specification | measured |
|---|---|---|
| clock | 1.0625 GHz (941.2 ps) | setup met in func and shift at SS, TT and FF; worst +8.2 ps at SS |
| hold | met at the fast corner | met in func and shift: +5.0 ps at FF, +10.5 ps at TT, +21.2 ps at SS |
| cells | about 50,000 (limit 150,000 logic cells) | 87,309 synthesized; 93,717 placed cells routed, 1,624 of them spares |
| macros | 12 | 12 |
| die area (goal) | at most 52,500 um2 | 50,913 um2 (191.05 x 266.49 um) |
| utilization | 56% | 56.05% routed |
| aspect (height / width) | 1.4 | 1.3994 core |
| spare cells | about 1% of the cell area, a spare of each type near every register | 172.5 um2 (1.17%); every register within 14.30 um |
| container rate | at least 103.4 Gb/s | 103.56 Gb/s (bench workload) |
| client rate | at least 103.0 Gb/s | 103.13 Gb/s (bench workload) |
| SLVT share | at most 35% | 7.87% (7,378 of 93,717 cells) |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 |
| coverage | 90% lines and branches | 98.2% lines, 97.5% branches |
| skew | 80 ps per domain | core_clk 54.1 ps at SS (own check) |
| insertion | 350 ps per domain | core_clk 288.4 ps at SS (own check) |
| scheduled offsets | within 150 ps and 20 ps of the plan | every entry within 20 ps (doc/offsets.rst) |
| clock-tree slew | 100 ps at every tree pin (SDC, own check) | 71.0 ps at SS, 66.7 ps at TT, 67.9 ps at FF |
| hold buffers | under 10% of cell area | 1.65% (2,392 cells, 244.1 um2) |
| slew | 320 ps | worst 306.3 ps at SS |
| IR drop | 3% | 2.30% VDD, 2.70% VSS |
| power | (no limit) | 166.52 mW on the bench workload, the macros counted about twice (see the plan) |

## Build and test

The test command is `make ci`. It runs the model's tests, the source loop's latency bench
(`make latency`), `signoff run --only lock,design,bench,mutants,coverage` (the twelve runs of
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
| `make cts route eco final` | clock trees and scheduled offsets, global and detailed route, the ECO on the routed database (judged in signoff's six timing views, flow/timing_view.tcl), GDS |
| `make handoff` | hand-off views in build/handoff: GDS, LEF, Liberty at SS and FF for func and shift (each from a session of its own), netlist, SPEF of each corner, SDC of both modes, the pin table |
| `make signoff` | everything above from synthesis, then `signoff run` and the project's own checks, with both verdicts |
| `make check-used-spare-faults` | the spare check with a list of used spares on good and bad copies of the placed database |
| `make own-checks` | the project's checks of what signoff does not measure: clock skew and insertion per domain and corner, the slew at every clock-tree pin against the SDC's clock-path limit at SS, TT and FF, the offset table and each offset within 20 ps of its plan, the pin table, the hand-off views' consistency, SLVT share, hold-buffer area, barred cell masters, utilization and aspect, the spare cells, scan shift through every chain, four-state outputs after reset |
| `make offset-table` | rewrites the generated offset table in doc/offsets.rst from the routed database |
| `make pin-table` | rewrites the generated pin table in doc/pins.rst from the routed database |
| `make latency` | the source loop's latency bench (DR-11) |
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
