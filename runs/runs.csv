run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,record
first_placement_platform_view,detailed placement,0.205,0.000,-0.729,,,662151,first_placement.rst
first_placement,detailed placement,-0.086,-0.111,-0.734,,,656691,first_placement.rst
