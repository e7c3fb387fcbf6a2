# fiddlehead-bmp

fiddlehead-bmp maps four 100GBASE-R FlexE member streams (128 bits at 805.664 MHz) into
ODUflex containers by bit-synchronous mapping and, on the return side, finds the container
frames, recovers each member's 66b stream and deskews the four members on their alignment
markers. It is one flat block in ASAP7 at 1.0625 GHz with twelve SRAM macros: a 64-word
two-clock FIFO (two register files) and a 512-word skew buffer (one 256x256 SRAM) per member.

![Overview of the routed block](doc/images/overview.png)

The overview is the release 1.1 database of R24 (`make picture`, drawn from build/watermark), with
each standard cell coloured by its unit: registers keep their RTL hierarchy in their names, and
every other cell takes the unit of the nearest register it feeds. The member streams enter on the
west edge, pass the FIFO register files and leave as containers on the east edge. The returning
containers are framed in the east region, deskewed in the court between the two columns of
skew-buffer SRAMs (whose pins face the court), and sent back out to the west as client streams.
core_clk enters at the middle of the east edge. The routing metals of the same database are in
[doc/images/routed.png](doc/images/routed.png), and the placed picture of R04 is
[doc/images/placed.png](doc/images/placed.png).

## Status

| release | what it is | signed off by | at commit | release run |
|---|---|---|---|---|
| 1.1 | 1.0.1 with FIFO_WATERMARK (B+0x11) in each member's registers, made as an ECO on the 1.0.1 routed database (signoff/fiddlehead_bmp_watermark.toml) | R24: SIGNOFF PASS, 30 groups, and every own check on its database | 52f0abf | d0ce9c1 on R24's build: SIGNOFF PASS, 31 groups |
| 1.0.1 | the block (signoff/fiddlehead_bmp.toml) | R21: SIGNOFF PASS, 28 groups; R22 and R24 repeat it with every own check passing | 698f3f3 (R21), 52f0abf (R24) | b88846b on R21's build; d0ce9c1 on R24's build: SIGNOFF PASS, 29 groups |

**Release 1.1 is declared**, signed off by R24 and its release run, and 1.0.1 stays signed off.
R24 is one `make -j2 signoff SIGNOFF_FLAGS=--record` in a fresh clone of 52f0abf with an empty
build folder, an empty HOME and the locked limits beside it, from synthesis through the 1.0.1
database, the ECO and both sign-offs to every own check, without a stop (runs/r24). The release
commit changes no stage input of R24, which runs/r24 shows by the stage input digests. The release
notes (doc/release_notes.rst) give each release's changes and figures, and runs/ the history of
earlier runs. signoff/pending is empty.

Open, and known limits of what was checked:

- A FIFO_WATERMARK clear keeps the fill of its own cycle. That is not seen at the ports, and rests
  on the model's test and the RTL (the plan, Fill watermark ECO).
- In the ECO configuration test=watermark took the place of test=ppm_minus among the bench's twelve
  runs; ppm_minus is judged in the 1.0.1 configuration on the same logic outside the register file,
  and not by the gate-level simulation of the 1.1 netlist.
- signoff's drc ran the deck on 108 of the die's 540 windows in each configuration, and lvs traces
  metal to the cells' pins (the kit has no LVS deck). The SRAMs and register files have typical
  views only, so power and IR drop are estimates.
- The worst slew in 1.1 is 318 ps at SS on a patch cell's input (watermark_469/C), against the
  limit of 320 ps; 1.0.1's worst is 314.4 ps at FF.

Figures below are from the release 1.1 database of R24 unless the run column says otherwise; runs
are recorded in [runs/](runs/), and runs/signoff.csv holds R24's figures of both configurations for
signoff's record check.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0625 GHz (941.2 ps) | setup met in func and shift at SS, TT and FF; worst +14.7 ps at SS | R24, 1.1 |
| hold | met at the fast corner | met in func and shift: +5.0 ps at FF, +9.4 ps at TT, +16.5 ps at SS | R24, 1.1 |
| cells | about 50,000 (limit 150,000 logic cells) | 87,609 synthesized; 92,114 placed cells routed | R24, 1.1 |
| macros | 12 | 12 | R24, 1.1 |
| die area (goal) | at most 52,500 um2 | 50,913 um2 (191.05 x 266.49 um) | R24, 1.1 |
| utilization | 56% | 55.72% routed | R24, 1.1 |
| aspect (height / width) | 1.4 | 1.3994 core | R24, 1.1 |
| scan chains | 16, no mixed domains | 4 x 172, 91, 8 x 1,564, 1,591, 1,577, 1,580; shift through all 18,039 flops | R24, 1.1 |
| container rate | at least 103.4 Gb/s | 103.56 Gb/s (bench workload) | R24, 1.1 |
| client rate | at least 103.0 Gb/s | 103.13 Gb/s (bench workload) | R24, 1.1 |
| SLVT share | at most 35% | 7.05% (6,492 of 92,114 cells) | R24, 1.1 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | R24, 1.1 |
| coverage | 90% lines and branches | 98.2% lines, 97.5% branches | R24, 1.1 |
| skew | 80 ps per domain | core_clk 55.1 ps at SS (own check) | R24, 1.1 |
| insertion | 350 ps per domain | core_clk 296.2 ps at SS (own check) | R24, 1.1 |
| clock slew | 60 ps at TT (signoff) | 48.5 ps; core_clk port registers within 29.4 ps of the mean (limit 47.1) | R24, 1.1 |
| clock-tree slew | 100 ps at every tree pin (SDC, own check) | 83.8 ps at SS, 83.2 ps at TT, 86.7 ps at FF | R24, 1.1 |
| scheduled offsets | within 150 ps, and within 20 ps of the plan | skew-buffer SRAMs 51 to 72 ps early; every entry within 20 ps of its plan ([doc/offsets_watermark.rst](doc/offsets_watermark.rst)) | R24, 1.1 |
| hold buffers | under 10% of cell area | 2.00% (2,853 cells, 291.0 um2) | R24, 1.1 |
| slew | 320 ps | worst 318.0 ps at SS, 314.4 ps at FF | R24, 1.1 |
| power | (no limit) | 166.62 mW on the bench workload, the macros counted about twice (see the plan) | R24, 1.1 |
| IR drop | 3% | 2.30% VDD, 2.71% VSS (60 um bump checkerboard over the whole block) | R24, 1.1 |
| DRC, LVS | clean | clean (signoff drc on 108 of 540 windows; lvs by traced metal) | R24, 1.1 |
| [frozen] against 1.0.1 | ports, pins, outline, placement, clock tree kept | 0 changes but the 56 new clock sinks; 634 cells added, 0 removed, 0 moved, 946 nets rerouted | R24, 1.1 |
| loop latency (DR-11) | at most 8 core cycles | 8 (`make latency`) | CI |

The 1.0.1 database of R24 gives R21's figures (setup +15.1 ps, hold +5.0 ps at FF, 91,480 placed
cells, 55.55%), listed in the release notes. The hand-off views of 1.1 are in build/watermark/handoff
(`make eco-handoff`), and those of 1.0.1 in build/handoff.

## Build and test

The test command is `make ci`. It runs the model's tests, the source loop's latency bench
(`make latency`), `signoff run --only lock,design,bench,mutants,coverage`, the flow through
placement (`make place`), the floorplan and scan check (`make check-floorplan`), `signoff run
--early` on the placed database, and for the release 1.1 ECO the patched model's tests and
`signoff run signoff/fiddlehead_bmp_watermark.toml --only lock,design,bench` (`make eco-ci`). On a
clean clone with an empty HOME, `.ci/run` passed at commit 52f0abf in 18.2 minutes and at f7c4f8b in
24.1 minutes, both at low priority beside R24 or its release runs. The ECO's steps take about one minute of it.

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
