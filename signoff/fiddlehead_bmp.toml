include = ["signoff/fiddlehead_bmp.limits.toml", "signoff/power_sources.toml", "signoff/fiddlehead_bmp.common.toml"]
design = "design.json"
patience = 4

[vars]
layout = "build/flow/final"

[files]
synth = "build/flow/synth.v"
odb = "$layout.odb"
gds = "$layout.gds"

# BENCH

# The twelve runs of design.json are the limit of one bench, so the strict cut of one member
# (no event on the others and realignment within two marker periods) runs here. The watermark
# sequence has no run of its own for the same reason. test=ppm_minus goes on into it after a core
# reset, and test=watermark, which runs it alone from power-up, is kept for debugging only.
[[extra_bench]]
top = "fiddlehead_bmp_tb"
files = ["tb/fiddlehead_bmp_tb.sv"]
plusargs = ["+test=line_cut +seed=13"]

# The latest member held back and delayed by the window in words, at windows 8 and 16.
[[extra_bench]]
top = "fiddlehead_bmp_tb"
files = ["tb/fiddlehead_bmp_tb.sv"]
plusargs = ["+test=latest_member_delay +seed=15"]

# FAULTS
# One-bit changes in the watermark logic, which signoff's own draw may miss. Each is caught by the
# exact watermark checks of the registers run, and the watermark sequence of the ppm_minus run
# catches it too.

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
