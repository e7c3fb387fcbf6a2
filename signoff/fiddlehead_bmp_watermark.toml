include = ["signoff/fiddlehead_bmp.limits.toml", "signoff/power_sources.toml", "signoff/fiddlehead_bmp.common.toml"]
name = "fiddlehead_bmp-watermark"
design = "build/watermark/source/design.json"
patience = 4

[vars]
layout = "build/watermark/final"

[files]
synth = "build/watermark/synth.v"
odb = "$layout.odb"
gds = "$layout.gds"

# BENCH

[[extra_bench]]
top = "fiddlehead_bmp_tb"
files = ["build/watermark/source/tb/fiddlehead_bmp_tb.sv"]
plusargs = ["+test=line_cut +seed=13"]

# The watermark run is one of the design's own runs (eco/design_json.py). It takes the place of
# test=ppm_minus, since the bench holds twelve runs at most; ppm_minus is judged in the 1.0.1
# configuration and counts here, outside a release, for coverage and mutants.
[[extra_bench]]
top = "fiddlehead_bmp_tb"
files = ["build/watermark/source/tb/fiddlehead_bmp_tb.sv"]
plusargs = ["+test=ppm_minus +seed=3"]

# FAULTS
# One-bit mutants of the watermark logic in the patched copy, which signoff's own draw may miss.
# Each is caught by the exact watermark checks of the registers run; the watermark run catches
# them too.

[[fault]]
patch = "tests/faults/watermark_clear_ignored.patch"
fails = "bench:run/test=registers,seed=10"

[[fault]]
patch = "tests/faults/watermark_lowest_compare_inverted.patch"
fails = "bench:run/test=registers,seed=10"

[[fault]]
patch = "tests/faults/watermark_run_dropped.patch"
fails = "bench:run/test=registers,seed=10"

[[fault]]
patch = "tests/faults/watermark_highest_not_reset.patch"
fails = "bench:run/test=registers,seed=10"

[[fault]]
patch = "tests/faults/watermark_clear_every_member.patch"
fails = "bench:run/test=registers,seed=10"

# FROZEN

# The 1.0.1 routed database is the start. Every start cell keeps its place and the clock tree its
# buffers and sinks, but for the new flops on the register tree's leaves.
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["registers.lane*watermark_*"]
reason = "the watermark registers of each member are new scan flops, clocked from the nearest leaves of the ungated core_clk register tree"

# GOALS
# From the patch's synthesized size P of 550 cells (plan, Fill watermark ECO): added 2 P, removed
# 0.1 P, rerouted 4 P, and no start cell moved.

[[goal]]
figure = "cells_added"
max = 1100

[[goal]]
figure = "cells_removed"
max = 55

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2200
