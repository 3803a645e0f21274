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
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/eco.spef
read_corner_parasitics $build_dir/eco.spef
stage_report routed

# setup keeps 0.1 ns in hand, since sign-off's slack has read up to 0.04 ns below the flow's
set setup_margin 0.1

# hold keeps its margin here too, since sign-off's extraction reads hold a little shorter
proc timing_misses {} {
    global cell_corners hold_margin setup_margin
    set count 0
    foreach corner [dict keys $cell_corners] {
        if {[worst_slack -max -scene $corner] < $setup_margin || [worst_slack -min -scene $corner] < $hold_margin} { incr count }
    }
    incr count [sta::max_slew_violation_count]
    incr count [sta::max_capacitance_violation_count]
    incr count [sta::max_fanout_violation_count]
    return $count
}

proc route_markers {file} {
    if {![file exists $file]} { return 0 }
    set stream [open $file]
    set count [regexp -all -line {^violation type:} [read $stream]]
    close $stream
    return $count
}

# what the extracted wires, the antenna rules and the router's checker leave, repaired and routed again
set markers [route_markers $reports/route_drc.rpt]
for {set round 1} {$round <= 3} {incr round} {
    set misses [timing_misses]
    set antennas [check_antennas]
    puts "eco round $round: timing and limit misses $misses, antenna nets $antennas, route markers $markers"
    if {$round > 1 && $misses == 0 && $antennas == 0 && $markers == 0} break

    # the first round always repairs slew and load with a margin, because sign-off extracts the
    # slow corner with 12% more capacitance than the flow's nominal rules
    if {$misses > 0 || $round == 1} {
        global_route -start_incremental
        repair_design -slew_margin 15 -cap_margin 15
        repair_timing -setup -setup_margin $setup_margin
        repair_timing -hold -hold_margin $hold_margin
        place_memory_hold_cells
        global_route -end_incremental
    }
    if {$antennas > 0} {
        repair_antennas $antenna_cell -ratio_margin 10
        check_placement -verbose
    }
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    set markers [route_markers $reports/eco_drc.rpt]
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $build_dir/eco.spef
    read_corner_parasitics $build_dir/eco.spef
    stage_report eco_$round
}

check_placement -verbose
check_antennas -report_file $reports/antenna_eco.rpt
lassign [memory_hold_cells 0] pins cells outside
puts "memory inputs with hold cells: $pins, cells: $cells, outside their channel: $outside"

global_connect
write_db $build_dir/eco.odb
