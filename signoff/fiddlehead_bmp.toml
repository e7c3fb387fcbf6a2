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

# Member clocks held stopped through the power-up resets from a random start state, each started
# 3,000 to 8,000 core cycles later. At these two seeds a read side that trusts a stale flush
# acknowledge leaves every member's FIFO in FILL with no word written.
[[extra_bench]]
top = "fiddlehead_bmp_tb"
files = ["tb/fiddlehead_bmp_tb.sv"]
plusargs = ["+test=late_member_clock +seed=31 +verilator+rand+reset+2 +verilator+seed+31"]

[[extra_bench]]
top = "fiddlehead_bmp_tb"
files = ["tb/fiddlehead_bmp_tb.sv"]
plusargs = ["+test=late_member_clock +seed=35 +verilator+rand+reset+2 +verilator+seed+35"]

# The earliest member delayed by 4 to 6 words more than the window, so that a marker group
# re-acquires in the cycle that would set its fill targets. The targets read while the members
# seek again must be those of the group before. At this seed a design that sets them anyway moves
# every target by up to 11 words.
[[extra_bench]]
top = "fiddlehead_bmp_tb"
files = ["tb/fiddlehead_bmp_tb.sv"]
plusargs = ["+test=reacquire_keeps_targets +seed=1"]

# A member that is not the latest delayed or advanced by the window of 8 words at sink gains of
# kp 36, each container cadence at a phase of its own, with no event and each marker within 1 cycle
# of its offset against the mean of the others in every group after the step.
[[extra_bench]]
top = "fiddlehead_bmp_tb"
files = ["tb/fiddlehead_bmp_tb.sv"]
plusargs = ["+test=whole_window_step +seed=56"]

# Reads with a core reset swept across the crossing of their acknowledge into reg_clk
[[extra_bench]]
top = "fiddlehead_bmp_tb"
files = ["tb/fiddlehead_bmp_tb.sv"]
plusargs = ["+test=read_at_core_reset +seed=22"]

# A joiner at windows of 0, 2 and 8 cycles, each kept through the marker groups after the join
[[extra_bench]]
top = "fiddlehead_bmp_tb"
files = ["tb/fiddlehead_bmp_tb.sv"]
plusargs = ["+test=join_window +seed=15"]

# One member's frequency word at ki 37
[[extra_bench]]
top = "fiddlehead_bmp_tb"
files = ["tb/fiddlehead_bmp_tb.sv"]
plusargs = ["+test=sink_frequency_bound +seed=16"]

# The latest member held back and delayed by the window in words, at windows 8 and 16, each
# kept from the release on.
[[extra_bench]]
top = "fiddlehead_bmp_tb"
files = ["tb/fiddlehead_bmp_tb.sv"]
plusargs = ["+test=latest_member_delay +seed=15"]

# Four members at a window of 0, each on a clean container cadence at a phase of its own, through
# 20 marker periods with no marker moving: no deskew event and no re-acquire. Seeds 2 to 8 failed
# while step 2 counted single cycles of member words; seed 2 runs here.
[[extra_bench]]
top = "fiddlehead_bmp_tb"
files = ["tb/fiddlehead_bmp_tb.sv"]
plusargs = ["+test=steady_window_zero +seed=1", "+test=steady_window_zero +seed=2"]

# A member that is not the latest delayed by the whole window at kp 36. Seed 4 gave a window miss
# while the overhead column's slot fell inside some counts.
[[extra_bench]]
top = "fiddlehead_bmp_tb"
files = ["tb/fiddlehead_bmp_tb.sv"]
plusargs = ["+test=whole_window_step +seed=4"]

# Containers 5 ppm off nominal at one rate, kp 36 and ki 22, 60,000 cycles with no marker moving:
# no fill target may move and every ctx_freq must average the containers' rate. The RTL whose step
# 4 followed single-cycle counts moved targets by a word and left ctx_freq up to 61 steps off.
[[extra_bench]]
top = "fiddlehead_bmp_tb"
files = ["tb/fiddlehead_bmp_tb.sv"]
plusargs = ["+test=steady_targets +seed=1"]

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
