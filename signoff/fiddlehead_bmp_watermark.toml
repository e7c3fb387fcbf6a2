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

[[extra_bench]]
top = "fiddlehead_bmp_tb"
files = ["build/watermark/source/tb/fiddlehead_bmp_tb.sv"]
plusargs = ["+test=watermark +seed=15"]

# FAULTS
# One-bit mutants of the watermark logic in the patched copy, which signoff's own draw may miss.
# The bench check runs only the design's own runs, so each fault is caught by the watermark
# checks of the registers run. The watermark run catches them too, but it is an extra bench.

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
