include = ["signoff/acq_engine.limits.toml", "signoff/acq_engine.power.toml", "signoff/acq_engine.common.toml"]
name = "acq_engine_fix"
design = "design_fix.json"

[vars]
base = "build/flow"
flow = "build/fix"

[files]
synth = "build/fix_synth/synth.v"
def = "$flow/final.def"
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

# the threshold fix starts from the routed base and changes only Metal1 to Metal3, Via1 and Via2
[frozen]
start = "$base/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the threshold fix rewires spare gates of the clusters in the rows and the nets they join, on Metal1 to Metal3 with Via1 and Via2; a threshold bit whose wiring climbs above Metal3 is read through the comparator's inverter of it and the threshold's sign through the comparator's sign gate, so no net with wiring on Via3 or above gains a pin; every cell, the fill, the decoupling cells and the spares stay in their places, and Via3 and every layer above it stay as in the base"

# a metal-only change: no cell added, removed, moved or resized
[[goal]]
figure = "fix_cells"
value = "cells_added + cells_removed + cells_moved + cells_resized"
max = 0

# the workload's power at most 90% of release 1.5's 27.41 mW
[[goal]]
figure = "power_mw"
max = 24.67
