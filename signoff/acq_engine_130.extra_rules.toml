include = ["signoff/acq_engine_130.limits.toml", "signoff/acq_engine.power.toml", "signoff/acq_engine.common.toml"]
name = "acq_engine_130"
design = "design_130.json"
# parts run flat on one core; with the widest fill first the longest, part 0, took 50 minutes and
# part 4 37, while with narrow fill part 4 had not ended after 4 h 6 min; the decoupling cells
# lengthen part 0, which took 62.7 minutes with 60,320 of them and 52 with release 1.4's 46,954
patience = 5

[vars]
flow = "build/flow130"
layout = "final"

[files]
synth = "$flow/synth.v"
def = "$flow/$layout.def"
gds = "$flow/final.gds"

# the main and the kit's extra rules, run outside CI (over an hour)
[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["flow/acq_engine_130.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/acq_engine.shift.sdc"]
