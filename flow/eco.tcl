source flow/settings.tcl
source flow/stage_settings.tcl
source flow/corners.tcl
read_db $build_dir/detail_route.odb
source $wire_rc
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
stage_hook repair
source flow/timing_after_tree.tcl
set_routing_layers -signal $route_signal_layers -clock $clock_layers
source flow/stage_report.tcl
source flow/memory_inputs.tcl

set reports $build_dir/reports
file mkdir $reports
lassign [split $route_signal_layers -] bottom_layer top_layer
extract_parasitics -ext_model_file $extraction_rules -for_timing
stage_report routed

# what the extracted wires leave: timing, limits and antennas, repaired and routed again
proc violations {} {
    global cell_corners
    set count [check_antennas]
    foreach corner [dict keys $cell_corners] {
        if {[worst_slack -max -scene $corner] < 0 || [worst_slack -min -scene $corner] < 0} { incr count }
    }
    incr count [sta::max_slew_violation_count]
    incr count [sta::max_capacitance_violation_count]
    incr count [sta::max_fanout_violation_count]
    return $count
}

set round 0
while {[violations] > 0 && $round < 2} {
    incr round
    puts "eco round $round"
    global_route -start_incremental
    repair_design
    repair_timing -setup
    repair_timing -hold -hold_margin $hold_margin
    lassign [memory_hold_cells 1] pins cells moved
    puts "memory inputs with hold cells: $pins, cells: $cells, moved into their channel: $moved"
    detailed_placement
    global_route -end_incremental
    repair_antennas $antenna_cell
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    extract_parasitics -ext_model_file $extraction_rules -for_timing
    stage_report eco_$round
}
check_placement -verbose
check_antennas -report_file $reports/antenna_eco.rpt
lassign [memory_hold_cells 0] pins cells outside
puts "memory inputs with hold cells: $pins, cells: $cells, outside their channel: $outside"

global_connect
write_db $build_dir/eco.odb
