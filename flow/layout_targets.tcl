# spare and decoupling figures that the layout check holds; the specification's floorplan section derives them
set spare_clusters 180
set spare_register_reach 150.0
set decap_count {sg13g2_decap_8 62240 sg13g2_decap_4 5059}
set decap_area 827213.99
