include = ["signoff/acq_engine.limits.toml", "signoff/acq_engine.power.toml", "signoff/acq_engine.common.toml"]
name = "acq_engine"
design = "design.json"
# parts run flat on one core: part 0 took 3 h 38 min, and part 4 had not ended after 4 h 6 min, so
# a next run takes 5 h, the most that ends inside a working session
patience = 5

[vars]
flow = "build/flow"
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
sdc = ["flow/acq_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/acq_engine.shift.sdc"]
