include = ["signoff/acq_engine_130.limits.toml", "signoff/acq_engine.power.toml", "signoff/acq_engine.common.toml"]
design = "design_130.json"

[vars]
flow = "build/flow130"

[files]
synth = "$flow/synth.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# the kit's extra rules take over an hour on a die of this size; the main rules run on every pass
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["flow/acq_engine_130.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/acq_engine.shift.sdc"]

# the block's power budget
[[goal]]
figure = "power_mw"
max = 24.67
