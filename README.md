# fiddlehead-bmp

fiddlehead-bmp maps four 100GBASE-R FlexE member streams (128 bits at 805.664 MHz) into
ODUflex containers by bit-synchronous mapping and, on the return side, finds the container
frames, recovers each member's 66b stream and deskews the four members on their alignment
markers. It is one flat block in ASAP7 at 1.0625 GHz with twelve SRAM macros: a 64-word
two-clock FIFO (two register files) and a 512-word skew buffer (one 256x256 SRAM) per member.

![Overview of the routed block](doc/images/overview.png)

The overview is the release 1.1 database of R24 (`make picture` at 52f0abf, drawn from build/watermark), with
each standard cell coloured by its unit: registers keep their RTL hierarchy in their names, and
every other cell takes the unit of the nearest register it feeds. The member streams enter on the
west edge, pass the FIFO register files and leave as containers on the east edge. The returning
containers are framed in the east region, deskewed in the court between the two columns of
skew-buffer SRAMs (whose pins face the court), and sent back out to the west as client streams.
core_clk enters at the middle of the east edge. The routing metals of the same database are in
[doc/images/routed.png](doc/images/routed.png), and the placed picture of R04 is
[doc/images/placed.png](doc/images/placed.png).

## Status

| release | what it is | signed off by | rebuilt by |
|---|---|---|---|
| 2.0 | the next base spin: FIFO_WATERMARK in the RTL and spare cells for metal-only fixes, same ports, pin order and outline (the plan, Release 2.0) | not yet: in development | `make signoff` at the head |
| 1.1 | 1.0.1 with FIFO_WATERMARK (B+0x11), made as an ECO on the 1.0.1 routed database | R24: SIGNOFF PASS, 30 groups, every own check; release run at d0ce9c1: SIGNOFF PASS, 31 groups | `git checkout d0ce9c1 && make -j2 signoff` (1.1 in build/watermark) |
| 1.0.1 | the block | R21: SIGNOFF PASS, 28 groups; R22 and R24 repeat it with every own check; release runs at b88846b and d0ce9c1 | `git checkout d0ce9c1 && make -j2 signoff` (1.0.1 in build/flow), or `git checkout b88846b && make signoff` |

**Release 1.1 is the block as signed off.** The release notes (doc/release_notes.rst) give each
release's changes and figures, and runs/ the history of the runs. The figures and pictures below
are those of 1.1 from R24 (commit 52f0abf) until a 2.0 run of record replaces them.

Release 2.0, what has landed and what is open:

- Landed: FIFO_WATERMARK as RTL (rtl/fill_watermark.v), model and bench; its sequence runs in
  test=ppm_minus after that run's own checks, so the twelve runs keep every check of 1.1; the five
  watermark faults are in signoff/fiddlehead_bmp.toml. The 1.1 ECO's patch, stage, configuration
  and tables have left the head.
- Landed: spare groups placed by flow/spares.tcl in the placement stage, the spare checks in
  `make check-floorplan` and `make check-cells`, and `make check-spare-faults`, which shows them
  failing on a bad copy of the placed database. The plan's Release 2.0 section derives the grid and
  area, and the design review's rows SP-1 to SP-7 hold the review's findings.
- Development run R25 (runs/r25): synthesis, placement with 116 spare groups (172.5 um2, every
  register within 14.30 um of a spare of each type), three tree attempts and route with no overflow
  and no violations. The tree stage's gate balance needed more passes and two fixes on the 2.0
  netlist (the plan, Clock trees), which took core_clk's skew at the tree stage from 114.9 to
  67.5 ps and the tree's worst slew at SS from 118.8 to 79.7 ps. Two framer window gates are still
  left 20 to 24 ps late with no earlier tap, so the skew margin to 80 ps is smaller than in 1.1
  (55.1 ps routed).
- R25's third tree missed one target: lane 2's source-loop increment group came out 37 ps from its
  planned offset. Development run R26 (runs/r26) found the cause (one delay buffer adds 27 to
  45 ps where the plan asked for 17, and the gate balance made the group 15 to 20 ps later still)
  and mended it in the tree stage. Its first chain then showed two more misses, both fixed since:
  setup -28.8 ps at SS after the ECO, which the ECO's repair could not see, and a tree slew of
  101.0 ps at FF. On that chain signoff passed every group but slack and record (setup), and the
  hand-off check wrongly counted the tied spare flops as unclocked (fixed).
- R26's second chain (the flow of 2664aa8 from the tree stage on, in a development build folder)
  gave setup +8.2 ps and hold +5.0 ps in the six views, utilization 56.05%, core_clk skew
  54.1 ps and insertion 288.4 ps at SS, worst tree slew 71.0 ps at SS, every offset within 20 ps
  of its plan (lane 2's group +15 to +30 ps on +17) and every spare in place. doc/offsets.rst is
  written from its final database. A development signoff on it had passed its first 16 groups
  (lvs, electrical, parasitics and slack 36 of 36 among them) when this was written; the rest of
  that run and the hand-off checks had not ended.
- Open: the 2.0 run of record (`make signoff SIGNOFF_FLAGS=--record` in a fresh clone), the
  release run and the declaration. Until then no 2.0 figure is signed off.
- Open: no trial metal-only fix has been made on spares (SP-1), and a change of the size of 1.1
  needs a base-layer spin.
- signoff's drc runs the deck on 108 of the die's 540 windows, and lvs traces metal to the cells'
  pins (the kit has no LVS deck). The SRAMs and register files have typical views only, so power
  and IR drop are estimates. signoff/pending is empty.

Figures of release 1.1 (R24):

| target | specification | measured |
|---|---|---|
| clock | 1.0625 GHz (941.2 ps) | setup met in func and shift at SS, TT and FF; worst +14.7 ps at SS |
| hold | met at the fast corner | met in func and shift: +5.0 ps at FF, +9.4 ps at TT, +16.5 ps at SS |
| cells | about 50,000 (limit 150,000 logic cells) | 87,609 synthesized; 92,114 placed cells routed |
| macros | 12 | 12 |
| die area (goal) | at most 52,500 um2 | 50,913 um2 (191.05 x 266.49 um) |
| utilization | 56% | 55.72% routed |
| aspect (height / width) | 1.4 | 1.3994 core |
| container rate | at least 103.4 Gb/s | 103.56 Gb/s (bench workload) |
| client rate | at least 103.0 Gb/s | 103.13 Gb/s (bench workload) |
| SLVT share | at most 35% | 7.05% (6,492 of 92,114 cells) |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 |
| coverage | 90% lines and branches | 98.2% lines, 97.5% branches |
| skew | 80 ps per domain | core_clk 55.1 ps at SS (own check) |
| insertion | 350 ps per domain | core_clk 296.2 ps at SS (own check) |
| clock-tree slew | 100 ps at every tree pin (SDC, own check) | 83.8 ps at SS, 83.2 ps at TT, 86.7 ps at FF |
| hold buffers | under 10% of cell area | 2.00% (2,853 cells, 291.0 um2) |
| slew | 320 ps | worst 318.0 ps at SS on a patch cell's input |
| IR drop | 3% | 2.30% VDD, 2.71% VSS |
| power | (no limit) | 166.62 mW on the bench workload, the macros counted about twice (see the plan) |

## Build and test

The test command is `make ci`. It runs the model's tests, the source loop's latency bench
(`make latency`), `signoff run --only lock,design,bench,mutants,coverage`, the flow through
placement with the spare cells (`make place`), the floorplan, scan and spare check
(`make check-floorplan`), the spare checks on a bad copy (`make check-spare-faults`) and
`signoff run --early` on the placed database.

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
| signoff/ | the sign-off configuration, the locked limits, the pending list and the own checks |
| doc/ | the plan (specification), the interface, the design review, integration notes |
| runs/ | the run table and records |
