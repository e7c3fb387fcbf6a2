# fiddlehead-bmp

fiddlehead-bmp maps four 100GBASE-R FlexE member streams (128 bits at 805.664 MHz) into
ODUflex containers by bit-synchronous mapping and, on the return side, finds the container
frames, recovers each member's 66b stream and deskews the four members on their alignment
markers. It is one flat block in ASAP7 at 1.0625 GHz with twelve SRAM macros: a 64-word
two-clock FIFO (two register files) and a 512-word skew buffer (one 256x256 SRAM) per member.

![Overview of the routed block](doc/images/overview.png)

The overview is R21's routed block (`make picture`), with each standard cell coloured by its
unit: registers keep their RTL hierarchy in their names, and every other cell takes the unit of
the nearest register it feeds. The member streams enter on the west edge, pass the FIFO register
files and leave as containers on the east edge. The returning containers are framed in the east
region, deskewed in the court between the two columns of skew-buffer SRAMs (whose pins face the
court), and sent back out to the west as client streams. core_clk enters at the middle of the
east edge. The routing metals of the same run are in
[doc/images/routed.png](doc/images/routed.png), and the placed picture of R04 is
[doc/images/placed.png](doc/images/placed.png).

## Status

**Release 1.0.1** is declared at the commit that adds R21's records, tables and pictures (the
release notes are doc/release_notes.rst). R21 is the run of record: `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of commit 698f3f3 with an empty build folder, an empty
HOME and the locked limits beside it, from synthesis to its verdict without a stop, the ECO stage
on (runs/r21). The release commit changes no input of any stage, which runs/r21 shows by the
stage input digests.

**signoff's verdict in R21 is SIGNOFF PASS**: 28 groups passed, the lock among them, and
signoff/pending is empty. The design is signed off by signoff in R21. In R21 the project's own
checks passed except the comparison of the generated offset table, which read R19's table still
committed at that run's commit.
`signoff run signoff/fiddlehead_bmp.toml --release` at the release commit b88846b on R21's build
gives SIGNOFF PASS, 29 groups passed, the lock and the record check among them (runs/r21).

**R22 repeats R21 with every own check passing**: `make signoff SIGNOFF_FLAGS=--record` in a fresh
clone of 5ef41e2 (the release and its record, no stage input changed), empty build folder and HOME,
locked limits beside it, without a stop. signoff gives SIGNOFF PASS with 28 groups, and every own
check passes in the same run, the offset and pin table comparisons among them. Its figures equal
R21's (runs/r22).

**Release 1.1 is not declared yet.** It adds FIFO_WATERMARK (B+0x11) to each member's registers as
an ECO on the 1.0.1 routed database: the RTL, model and bench changes are eco/watermark.patch,
applied to a copy under build/watermark; eco/watermark.tcl instances the change into the routed
database; the release flow's timing ECO, final stage and hand-off views then run on it; and
signoff/fiddlehead_bmp_watermark.toml judges it with the same locked limits, a [frozen] table and
its own goals (the plan, Fill watermark ECO). The state at the time of writing:

- The ECO configuration's lock, design, bench, mutants, coverage (98.2% of lines, 97.5% of
  branches) and faults (5 of 5 watermark mutants caught) pass on the patched RTL. One rule, that a
  clear keeps the fill of its own cycle, cannot be seen at the ports and rests on the model's test
  and the RTL (the plan, Fill watermark ECO).
- Development runs of the ECO on R21's database (runs/r23, not runs of record). Attempt 3 passed
  every signoff group of the ECO configuration but slack (-1.6 ps at SS on the new read path) and
  record (no row yet). Attempt 4, with the read cells at their registers and a 50 ps margin in the
  functional stage, gives setup +14.7 ps at SS and hold +5.0 ps at FF in the timing ECO's six views,
  with 56 new flops, 634 cells added in all and no start cell moved. In signoff 30 groups of the
  ECO configuration passed, slack 36 of 36 among them, and only record failed, for want of the row
  that a run with --record writes; every own check on its database passed (core_clk skew 55.1 ps and insertion 296.2 ps at SS, scan shift through every
  chain with the new flops), runs/r23. The ECO database's offset and pin tables committed in doc/
  come from it.
- Not run yet: the run of record (one `make -j2 signoff SIGNOFF_FLAGS=--record` from synthesis
  through both databases, about 5 h 30 min) and `signoff run --release` on both configurations.
  The ECO configuration's record check needs the rows that the run of record writes.

- Closed in R21: **hold at the inputs**. Release 1.0 missed hold at scan_in[7] by 5.9 ps at FF.
  The flow's ECO had read the SDC before any parasitics and timed two corners of one mode, so it
  counted the port budgets from other reference registers than signoff and reported the miss met
  (runs/r20). It now judges signoff's six views (func and shift at SS, TT and FF), each in a
  session of its own, and puts delay cells at the port side of every input under its 5 ps hold
  margin (the plan, Hold at the input ports). On R21's database its views equal signoff's worst
  setup and hold in all six, and every timed input has at least 6.0 ps of hold at FF
  (runs/r21_input_hold.csv).
- Closed in R19: the slew at every clock-tree pin (limit 100 ps in both SDCs) and the register-file
  read clocks within their plan.
- The bench's workload run shows one break on member 0. It is the start-up re-acquire that the
  interface document requires when later members join late; the bench counts it apart and fails
  on any other break (the plan, Verification).

RTL freeze: commit 82ca5da. One change came after it, for second review case 2 (commit 46879fa,
the fill targets follow each marker group), with its own bench run; coverage (98.2% of lines,
97.5% of branches) and mutants (26 of 30) held. R06 to R08 were made from a placement of the RTL
before the freeze (see their correction).

Figures below are from R21 unless the run column says otherwise; runs are recorded in
[runs/](runs/), and runs/signoff.csv holds R21's figures for signoff's record check.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0625 GHz (941.2 ps) | setup met in func and shift at SS, TT and FF; worst +15.1 ps at SS | R21 |
| hold | met at the fast corner | met in func and shift: +5.0 ps at FF, +9.9 ps at TT, +17.1 ps at SS; every input +6.0 ps or more at FF | R21 |
| cells | about 50,000 (limit 150,000 logic cells) | 86,588 synthesized; 91,480 placed cells routed | R21 |
| macros | 12 | 12 | R21 |
| die area (goal) | at most 52,500 um2 | 50,913 um2 (191.05 x 266.49 um) | R21 |
| utilization | 56% | 55.55% routed | R21 |
| aspect (height / width) | 1.4 | 1.3994 core | R21 |
| scan chains | 16, no mixed domains | 4 x 172, 91, 11 x 1,564; shift through all 17,983 flops | R21 |
| container rate | at least 103.4 Gb/s | 103.56 Gb/s (bench workload) | R21 |
| client rate | at least 103.0 Gb/s | 103.13 Gb/s (bench workload) | R21 |
| SLVT share | at most 35% | 7.06% (6,462 of 91,480 cells) | R21 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | R21 |
| coverage | 90% lines and branches | 98.2% lines, 97.5% branches | R21 |
| skew | 80 ps per domain | core_clk 54.4 ps at SS (own check) | R21 |
| insertion | 350 ps per domain | core_clk 295.2 ps at SS (own check) | R21 |
| clock slew | 60 ps at TT (signoff) | 48.5 ps; core_clk port registers within 30.2 ps of the mean (limit 47.1) | R21 |
| clock-tree slew | 100 ps at every tree pin (SDC, own check) | 83.8 ps at SS, 83.2 ps at TT, 86.7 ps at FF | R21 |
| scheduled offsets | within 150 ps, and within 20 ps of the plan | skew-buffer SRAMs 50 to 71 ps early, within 8 ps of plan; read clocks within 10 ps of 0; every entry within 17 ps ([doc/offsets.rst](doc/offsets.rst)) | R21 |
| hold buffers | under 10% of cell area | 1.99% (2,832 cells, 288.9 um2) | R21 |
| slew | 320 ps | worst 314.4 ps at FF, 309.2 ps at SS | R21 |
| power | (no limit) | 166.45 mW on the bench workload, the macros counted about twice (see the plan) | R21 |
| IR drop | 3% | 2.30% VDD, 2.71% VSS (60 um bump checkerboard over the whole block) | R21 |
| DRC, LVS | clean | clean (signoff drc on 108 of 540 windows; lvs by traced metal) | R21 |
| loop latency (DR-11) | at most 8 core cycles | 8 (`make latency`) | CI |

## Build and test

The test command is `make ci`. It runs the model's tests, the source loop's latency bench
(`make latency`), `signoff run --only lock,design,bench,mutants,coverage`, the flow through
placement (`make place`), the floorplan and scan check (`make check-floorplan`), `signoff run
--early` on the placed database, and for the release 1.1 ECO the patched model's tests and
`signoff run signoff/fiddlehead_bmp_watermark.toml --only lock,design,bench` (`make eco-ci`). On a
clean clone with an empty HOME, `.ci/run` passed at commit 58fabe4 in 21.8 minutes and at 90755d9 in
25.9 minutes, both while flow and signoff runs loaded the machine, so 1.8 and 5.9 minutes over the
aim of 20. The ECO's steps take about one minute of it. Earlier runs of CI on an idle machine took
15 to 17 minutes.

| target | what it does |
|---|---|
| `make synth` | ORFS synthesis into build/flow |
| `make floorplan pdn scan place` | the project's stages, each saving a database |
| `make check-floorplan` | utilization, aspect, keep-outs, pin sides and order, macro orientation, routing layers, chains |
| `make early` | `signoff run --early` on the placed database |
| `make function` | signoff's function checks on the RTL |
| `make cts route eco final` | clock trees and scheduled offsets, global and detailed route, the ECO on the routed database (judged in signoff's six timing views, flow/timing_view.tcl), GDS |
| `make handoff` | hand-off views in build/handoff: GDS, LEF, Liberty at SS and FF for func and shift (each from a session of its own), netlist, SPEF of each corner, SDC of both modes, the pin table |
| `make signoff` | everything above from synthesis and the release 1.1 ECO below, then `signoff run` and the project's own checks on the 1.0.1 database and on the ECO database, with all four verdicts (`make -j2` runs the ECO's stages beside the 1.0.1 sign-off) |
| `make eco-source eco-synth` | the patched copy of the sources in build/watermark/source, and its synthesis for the ECO's equivalence check |
| `make eco-patch eco-final eco-handoff` | the ECO's functional stage on the 1.0.1 routed database (eco/watermark.tcl), then the timing ECO, final stage and hand-off views in build/watermark |
| `make eco-function` | signoff's function checks on the patched RTL |
| `make eco-checks eco-tables` | the own checks on the ECO database, and its generated offset and pin tables (doc/offsets_watermark.rst, doc/pins_watermark.rst) |
| `make own-checks` | the project's checks of what signoff does not measure: clock skew and insertion per domain and corner, the slew at every clock-tree pin against the SDC's clock-path limit at SS, TT and FF, the offset table and each offset within 20 ps of its plan, the pin table, the hand-off views' consistency, SLVT share, hold-buffer area, barred cell masters, utilization and aspect, scan shift through every chain, four-state outputs after reset |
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
| model/, tests/ | the Python reference model and its tests |
| constraints/ | SDC for the func and shift modes |
| flow/ | ORFS synthesis settings and the project's OpenROAD stages |
| signoff/ | the sign-off configurations (1.0.1 and the release 1.1 ECO), the locked limits and the pending list |
| eco/ | the release 1.1 ECO: the RTL, model and bench patch, the functional stage and the patch's logic on the 1.0.1 registers |
| doc/ | the plan (specification), the interface, the design review, integration notes |
| runs/ | the run table and records |
