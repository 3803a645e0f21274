# spare and decoupling figures that the layout check holds; the specification's floorplan section derives them
# the late change removes no spare and no decoupling cell, so its figures are the base's
source flow/layout_targets.tcl
