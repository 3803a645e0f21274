# spare and decoupling figures of the 130 MHz grade that the layout check holds; the specification's
# floorplan section derives them, and the grade's own synthesis leaves other free spans for the
# decoupling cells than the released base
source flow/layout_targets.tcl
set decap_count {sg13g2_decap_8 62197 sg13g2_decap_4 5179}
set decap_area 827538.77
