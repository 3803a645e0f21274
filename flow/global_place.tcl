source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/port_cells.odb
read_sdc $func_sdc
source $wire_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density
global_connect
write_db $build_dir/global_place.odb
