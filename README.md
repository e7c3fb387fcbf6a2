# fiddlehead-bmp

fiddlehead-bmp maps four 100GBASE-R FlexE member streams (128 bits at 805.664 MHz) into
ODUflex containers by bit-synchronous mapping and, on the return side, finds the container
frames, recovers each member's 66b stream and deskews the four members on their alignment
markers. It is one flat block in ASAP7 at 1.0625 GHz with twelve SRAM macros: a 64-word
two-clock FIFO (two register files) and a 512-word skew buffer (one 256x256 SRAM) per member.

![Routed layout](doc/images/routed.png)

The picture is the routed GDS of the run of record, R10 (M2 to M7; `make picture`, from
`flow/routed_picture.py` with KLayout): the register files in member bands on the west, the
two skew-buffer columns of 256x256 SRAMs facing the court between them, and the container logic
on the east. The placed picture of R04 is [doc/images/placed.png](doc/images/placed.png).

## Status

R10 is the run of record: `make signoff SIGNOFF_FLAGS=--record ECO_REPAIR=0` in a clean clone,
from synthesis to GDS, the hand-off views, the whole `signoff run` and the project's own checks.
Its flow inputs equal those of commit bf8f8a9. The design is **not signed off**: signoff's
verdict is FAIL on two groups, both listed in signoff/pending with their figures.

- Closed in R10: setup and hold in func and shift at SS, TT and FF (signoff's own extraction);
  DRC, LVS, routing, grid, macros and placement; equivalence with the synthesised netlist and
  the RTL; gate-level simulation of all runs on both netlists; crossings; power; the
  function checks (bench, mutants, coverage); clocks, constraints and exceptions; the
  throughput goals. Of the project's own checks, utilization is outside its target (58.71%
  against 56 +- 2, after 12,827 hold cells); the others are listed in R10.
- Open: **slew** on 13 pins, over 320 ps by at most 7.3 ps (12 at FF, 1 at SS, in both modes),
  and **IR drop** of 3.70% on VDD and 3.64% on VSS against 3%, worst at the west-edge register
  files. The ECO stage, which buffers such nets, left 13 shorts in its incremental route, so R10
  ran with ECO_REPAIR=0; making that route clean is the next work, and a denser grid over the
  register-file band is the fix planned for the drop.

RTL freeze: commit 82ca5da. Coverage (98.1% of lines, 97.4% of branches) and mutants are held
from there on in CI. A later RTL change needs a reason from a report, a review or a failing test,
and is listed in runs/. R06 to R08 were made from a placement of the RTL before the freeze (see
their correction); R10 is on the frozen RTL.

Figures below are from R10 unless the run column says otherwise; runs are recorded in
[runs/](runs/), and runs/signoff.csv holds R10's figures for signoff's record check.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0625 GHz (941.2 ps) | setup met in func and shift at SS, TT and FF; worst +4.9 ps at SS (skew-buffer read loop) | R10 |
| hold | met at the fast corner | met in both modes at all corners; worst +1.6 ps at FF | R10 |
| cells | about 50,000 (limit 150,000 logic cells) | 85,428 synthesized (77,285 logic); 99,798 placed with tree, repair and 12,827 hold cells | R10 |
| macros | 12 | 12 | R10 |
| utilization | 56% | 58.71% routed (own check: outside 56 +- 2) | R10 |
| aspect (height / width) | 1.4 | 1.4004 core | R04 |
| scan chains | 16, no mixed domains | 4 x 172, 91, 11 x 1,553, shift simulated through all | R10 |
| container rate | at least 103.4 Gb/s | 103.56 Gb/s (bench workload) | R10 |
| client rate | at least 103.0 Gb/s | 103.12 Gb/s (bench workload) | R10 |
| SLVT share | at most 35% | 7.08% (7,067 of 99,798 cells) | R10 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | R10 |
| coverage | 90% lines and branches | 98.1% lines, 97.4% branches | R10 |
| skew, insertion | 80 ps, 350 ps per domain | core_clk skew 69.3 ps, latency 293.5 ps, port skew 42.5 ps (signoff, SS); own check per domain in R10 | R10 |
| scheduled offsets | within 150 ps | skew-buffer SRAMs 51 to 94 ps early ([doc/offsets.rst](doc/offsets.rst)) | R10 |
| hold buffers | under 10% of cell area | 8.56% (12,827 cells, 1,309 um2) | R10 |
| slew | 320 ps (SDC) | 13 pins over, worst 327.3 ps at FF | R10 |
| power | (no limit) | 166.5 mW on the bench workload, 111.7 of it in the macros | R10 |
| IR drop | 3% | 3.70% VDD, 3.64% VSS (166 mW; 60 um bump checkerboard) | R10 |
| DRC, LVS | clean | clean (signoff drc on 103 of 513 windows; lvs by traced metal) | R10 |

## Build and test

The test command is `make ci`. It runs the model's tests, `signoff run --only
lock,design,bench,mutants,coverage`, the flow through placement (`make place`), the floorplan
and scan check (`make check-floorplan`) and `signoff run --early` on the placed database.

| target | what it does |
|---|---|
| `make synth` | ORFS synthesis into build/flow |
| `make floorplan pdn scan place` | the project's stages, each saving a database |
| `make check-floorplan` | utilization, aspect, keep-outs, pin sides and order, macro orientation, routing layers, chains |
| `make early` | `signoff run --early` on the placed database |
| `make function` | signoff's function checks on the RTL |
| `make cts route eco final` | clock trees and scheduled offsets, global and detailed route, the ECO on the routed database, GDS |
| `make handoff` | hand-off views in build/handoff: GDS, LEF, Liberty at SS and FF (each from a session of its own), netlist, SPEF, SDC of both modes |
| `make signoff` | everything above from synthesis, then `signoff run` on the whole configuration and the project's own checks, with both verdicts |
| `make own-checks` | the project's checks of what signoff does not measure: clock skew and insertion per domain and corner, the offset table, SLVT share, hold-buffer area, utilization and aspect, scan shift through every chain, four-state outputs after reset |
| `make offset-table` | rewrites the generated offset table in doc/offsets.rst from the routed database |
| `make power-sources` | rewrites the IR feed points in signoff/power_sources.toml from the power grid |

Tools needed: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, Python 3
with pytest and the klayout module (`$PYTHON_EXE`), ImageMagick for the placed picture.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the block's Verilog, one module per file; rtl/models holds the register file's simulation model |
| tb/ | the top-level self-checking bench |
| model/, tests/ | the Python reference model and its tests |
| constraints/ | SDC for the func and shift modes |
| flow/ | ORFS synthesis settings and the project's OpenROAD stages |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | the plan (specification), the interface, the design review, integration notes |
| runs/ | the run table and records |
