include = ["signoff/acq_engine.limits.toml", "signoff/acq_engine.power.toml", "signoff/acq_engine.common.toml"]
name = "acq_engine"
design = "design.json"
# the latch-up and well rules run flat on one core and had not ended after three hours; four hours ends the run inside a working session
patience = 4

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
