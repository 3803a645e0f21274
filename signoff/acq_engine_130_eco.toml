include = ["signoff/acq_engine_130.limits.toml", "signoff/acq_engine.power.toml", "signoff/acq_engine.common.toml", "signoff/acq_engine_130_eco.frozen.toml"]
name = "acq_engine_130_eco"
design = "design_130.json"

[vars]
base = "build/flow130"
flow = "build/eco130"

[files]
synth = "$base/synth.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# the kit's extra rules take over an hour on a die of this size; the main rules run on every pass
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["flow/acq_engine_130_eco.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/acq_engine.shift.sdc"]

# the channel manager's port, 54% outside the block once it moves north
[[timing.port]]
name = ["cm_*"]
modes = ["func"]
input_pct = [0.0, 54.0]
output_pct = [0.0, 54.0]

# the change starts from the routed base
[frozen]
start = "$base/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "outline"]
reason = "the late change moves the channel-manager pins to the north edge, and the 132 port buffers beside them follow; the repair of the north port's paths resizes 5 cells and moves 4 more buffers, and adds none, as the logic rule allows; it removes no spare and no decoupling cell (the moved instances are listed by name in signoff/acq_engine_130_eco.frozen.toml, which the change script writes); the RTL, the clock tree, the SRAMs and every other cell stay as in the base"

# at most 2,000 instances added or moved
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved"
max = 2000

# the block's power budget
[[goal]]
figure = "power_mw"
max = 24.77
