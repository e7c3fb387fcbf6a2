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
# (no event on the others and realignment within two marker periods) runs here.
[[extra_bench]]
top = "fiddlehead_bmp_tb"
files = ["tb/fiddlehead_bmp_tb.sv"]
plusargs = ["+test=line_cut +seed=13"]
