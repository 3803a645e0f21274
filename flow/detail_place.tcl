source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/scan_stitch.odb
read_sdc flow/acq_engine.func.sdc
source $wire_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ties beside their loads, then slew, load and fanout limits
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_db $build_dir/detail_place.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v
