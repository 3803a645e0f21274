include = ["signoff/acq_engine.limits.toml", "signoff/acq_engine.power.toml", "signoff/acq_engine.common.toml"]
design = "design.json"

[vars]
flow = "build/flow"
layout = "final"

[files]
synth = "$flow/synth.v"
def = "$flow/$layout.def"
gds = "$flow/final.gds"

# the kit's extra rules take over an hour on a die of this size; the main rules run on every pass
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["flow/acq_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/acq_engine.shift.sdc"]

# the workload's power at most 90% of release 1.5's 27.41 mW
[[goal]]
figure = "power_mw"
max = 24.67
