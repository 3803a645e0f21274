source flow/settings.tcl
source flow/stage_settings.tcl
source flow/corners.tcl
read_db $build_dir/global_route.odb
source $wire_rc
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
stage_hook repair
source flow/timing_after_tree.tcl
set_routing_layers -signal $route_signal_layers -clock $clock_layers

set reports $build_dir/reports
file mkdir $reports
lassign [split $route_signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $reports/antenna_detail_route.rpt

global_connect
write_db $build_dir/detail_route.odb
