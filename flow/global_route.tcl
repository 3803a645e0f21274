source flow/settings.tcl
source flow/stage_settings.tcl
source flow/corners.tcl
read_db $build_dir/cts.odb
source $wire_rc
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
stage_hook repair
source flow/timing_after_tree.tcl

set_routing_layers -signal $route_signal_layers -clock $clock_layers
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set reports $build_dir/reports
file mkdir $reports
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
source flow/stage_report.tcl
stage_report global_route_first

# repair on the routes, then route what changed
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
source flow/memory_inputs.tcl
place_memory_hold_cells
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# antenna diodes where the global routes break the ratio, then route what changed
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
stage_report global_route
check_antennas -report_file $reports/antenna_global_route.rpt

# decoupling cells before the first detailed route, since placed later the kit's cells break M1.b
source flow/decaps.tcl
insert_decaps [decap_keepouts]
check_placement -verbose
write_guides $build_dir/global_route.guide
global_connect
write_db $build_dir/global_route.odb
