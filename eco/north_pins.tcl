source flow/settings.tcl
source flow/stage_settings.tcl
source flow/corners.tcl
source eco/settings.tcl
read_db $base_dir/final.odb
source $wire_rc
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
stage_hook repair
source flow/timing_after_tree.tcl
set_routing_layers -signal $route_signal_layers -clock $clock_layers
source flow/stage_report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports
lassign [split $route_signal_layers -] bottom_layer top_layer

proc limit_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
}

# slack of every endpoint at one corner, from the timer's endpoint report, the worst of its groups
proc endpoint_slacks {corner delay file} {
    report_checks -path_delay $delay -scene $corner -format end -endpoint_path_count 1 -group_path_count 1000000 -digits 3 > $file
    set slacks [dict create]
    set stream [open $file]
    set lines [split [read $stream] \n]
    close $stream
    foreach line $lines {
        if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(\S+) \((MET|VIOLATED)\)$} $line -> pin slack] && [string is double -strict $slack]} {
            if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} { dict set slacks $pin $slack }
        } elseif {![regexp {^$|^(max|min)_delay/(setup|hold) group |^\s+Required\s+Actual$|^Endpoint\s+Delay\s+Delay\s+Slack$|^-+$} $line]} {
            error "unparsed line in $file: $line"
        }
    }
    if {![dict size $slacks]} { error "no endpoint in $file" }
    return $slacks
}

# the base's slack at each endpoint is the yardstick of every path outside the change; a base
# with a negative slack is still changed, and sign-off judges the result
read_corner_parasitics $base_dir/final.spef
stage_report base
set limits [limit_misses]
if {$limits > 0} { error "the base breaks $limits slew, capacitance or fanout limits under the revision's constraints" }
set base_slacks [dict create]
foreach corner [dict keys $cell_corners] {
    dict set base_slacks $corner max [endpoint_slacks $corner max $reports/base_${corner}_setup_ends.rpt]
    dict set base_slacks $corner min [endpoint_slacks $corner min $reports/base_${corner}_hold_ends.rpt]
    puts [format "base %s worst setup slack %.3f, worst hold slack %.3f, endpoints %d" $corner \
        [worst_slack -max -scene $corner] [worst_slack -min -scene $corner] [dict size [dict get $base_slacks $corner max]]]
}

# the change's paths are repaired to 0.3 ns, since the kit's installed cell Liberty (0.1.4) times
# the north port's paths up to 0.19 ns slower than the platform's copy (0.1.3) that sign-off reads
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.3}]

# the repair keeps no more in hand than the base has, so that it does not chase base paths that it
# cannot mend; repair_timing takes one margin for all corners, so the lowest corner sets it
set repair_setup_margin $setup_margin
set repair_hold_margin $hold_margin
foreach corner [dict keys $cell_corners] {
    set repair_setup_margin [expr {min($repair_setup_margin, [worst_slack -max -scene $corner])}]
    set repair_hold_margin [expr {min($repair_hold_margin, [worst_slack -min -scene $corner])}]
}
set setup_shift [expr {$setup_margin - $repair_setup_margin}]
set hold_shift [expr {$hold_margin - $repair_hold_margin}]
puts [format "repair margins: setup %.3f, hold %.3f; channel-manager budgets raised during the repair by %.3f setup, %.3f hold" \
    $repair_setup_margin $repair_hold_margin $setup_shift $hold_shift]

# channel-manager budgets of the revision, as the timer holds them
proc port_budgets {file} {
    write_sdc -digits 9 $file
    set stream [open $file]
    set budgets [regexp -all -inline -line {^set_(?:input|output)_delay .*\[get_ports \{cm_[^\}]*\}\]$} [read $stream]]
    close $stream
    return $budgets
}

# during the repair the channel-manager ports take the difference between the change's margins
# and the repair's on their budgets, so that their paths are still driven to the change's margins
set budgets_shifted [expr {$setup_shift > 0 || $hold_shift > 0}]
if {$budgets_shifted} {
    set revision_budgets [port_budgets $build_dir/revision.sdc]
    if {[llength $revision_budgets] != 2 * [llength [get_ports cm_*]]} {
        error "found [llength $revision_budgets] channel-manager budgets for [llength [get_ports cm_*]] ports"
    }

    # the budgets go without the -add_delay that write_sdc gives them, since a budget set again
    # with it kept the repair's higher value; every channel-manager budget is on the one clock
    set revision_stream [open $build_dir/revision_budgets.sdc w]
    set repair_stream [open $build_dir/repair_budgets.sdc w]
    foreach line $revision_budgets {
        if {![regexp {^(set_\w+_delay) (\S+) (.* -(max|min) .*)$} $line -> command delay rest side]} { error "no -max or -min in the budget $line" }
        set rest [string map {" -add_delay" ""} $rest]
        puts $revision_stream "$command $delay $rest"
        puts $repair_stream "$command [expr {$side eq "max" ? $delay + $setup_shift : $delay - $hold_shift}] $rest"
    }
    close $revision_stream
    close $repair_stream
}

# the base as it was routed, fill included, is the yardstick of every count below; the global
# router follows every edit from here on
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "base cells with fill: [dict size $base_cells]"
global_route -start_incremental

# clock nets and their cells stay as built
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend clock_cells [$iterm getInst] }
    }
}
foreach inst [lsort -unique $clock_cells] {
    $inst setDoNotTouch 1
}
puts "clock tree cells held: [llength [lsort -unique $clock_cells]]"

# pin order: ranges expanded, a dash marks the gap between two groups
proc expand_order {order} {
    set names {}
    foreach item $order {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> bus first last]} {
            for {set bit $first} {$bit <= $last} {incr bit} { lappend names "$bus\[$bit\]" }
        } else {
            lappend names $item
        }
    }
    return $names
}
set order [expand_order $cm_pin_order]

# channel-manager pins on the north edge, on Metal2 tracks, from the east end westwards
set die [$block getDieArea]
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $cm_pin_layer]]
set track_origin [expr {double([lindex [$track_grid getGridX] 0]) / $dbu}]
set track_pitch [expr {double([lindex [$track_grid getGridX] 1] - [lindex [$track_grid getGridX] 0]) / $dbu}]
set die_east [expr {double([$die xMax]) / $dbu}]
set die_north [expr {double([$die yMax]) / $dbu}]
set x [expr {$track_origin + round(($die_east - $cm_east_offset - $track_origin) / $track_pitch) * $track_pitch}]
set step 0.0
set pin_x [dict create]
foreach name [lreverse $order] {
    if {$name eq "-"} {
        set step $cm_group_gap
        continue
    }
    set x [expr {$x - $step}]
    dict set pin_x $name $x
    set step $cm_pin_pitch
}
set placed 0
foreach port [get_ports cm_*] {
    set name [get_full_name $port]
    if {![dict exists $pin_x $name]} { error "port $name has no place in the north-edge pin order" }
}
dict for {name x} $pin_x {
    place_pin -pin_name $name -layer $cm_pin_layer -location [list $x [expr {$die_north - [lindex $cm_pin_size 1] / 2}]] -pin_size $cm_pin_size -force_to_die_boundary
    incr placed
}
if {$placed != [llength [get_ports cm_*]]} { error "placed $placed pins of [llength [get_ports cm_*]] channel-manager ports" }
set pin_span [lsort -real [dict values $pin_x]]
puts "channel-manager pins on the north edge: $placed, x [format %.2f [lindex $pin_span 0]] to [format %.2f [lindex $pin_span end]]"

# port buffers beside their new pins, in the top row, where the fill under them goes
set rows [$block getRows]
set top_row_y 0
foreach row $rows {
    set top_row_y [expr {max($top_row_y, [lindex [$row getOrigin] 1])}]
}
set site_width [[[lindex $rows 0] getSite] getWidth]
set moved_cells {}
proc port_buffer {port_name} {
    set net [[ord::get_db_block] findNet $port_name]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { return $inst }
    }
    error "port $port_name has no buffer"
}
# fill and decoupling cells under the given boxes go, and are counted apart
set removed_decaps {}
proc remove_spacers_under {boxes} {
    global fill_cells decap_cells removed_decaps
    set removed [dict create fill 0 decap 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $fill_cells && $master ni $decap_cells} continue
        set spacer [$inst getBBox]
        foreach box $boxes {
            lassign $box left low right high
            if {[$spacer xMin] < $right && $left < [$spacer xMax] && [$spacer yMin] < $high && $low < [$spacer yMax]} {
                if {$master in $decap_cells} {
                    lappend removed_decaps [$inst getName]
                    dict incr removed decap
                } else {
                    dict incr removed fill
                }
                odb::dbInst_destroy $inst
                break
            }
        }
    }
    return $removed
}
set buffer_boxes {}
dict for {name x} $pin_x {
    set buffer [port_buffer $name]
    set width [[$buffer getMaster] getWidth]
    set left [expr {((round($x * $dbu) - $width / 2) / $site_width) * $site_width}]
    $buffer setPlacementStatus PLACED
    $buffer setLocation $left $top_row_y
    lappend moved_cells [$buffer getName]
    lappend buffer_boxes [list $left $top_row_y [expr {$left + $width}] [expr {$top_row_y + [[$buffer getMaster] getHeight]}]]
}
set removed [remove_spacers_under $buffer_boxes]
puts "port buffers moved to their pins: [llength $moved_cells], fill cells taken from under them: [dict get $removed fill], decoupling cells: [dict get $removed decap]"

# legalize: every base cell that the change does not name stays where it is
proc legalize_changed {base_cells moved_cells} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $base_cells $name] || $name in $moved_cells} continue
        if {[lindex [dict get $base_cells $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize_changed $base_cells $moved_cells

# nets of every changed cell lose their wires, and the router takes them again
proc changed_nets {base_cells} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $base_cells $name] && [dict get $base_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] $net }
        }
    }
    return [dict values $nets]
}
proc reroute {nets} {
    global bottom_layer top_layer reports
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}
set touched [changed_nets $base_cells]
foreach port [get_ports cm_*] {
    lappend touched [$block findNet [get_full_name $port]]
}
set touched [lsort -unique $touched]
puts "nets routed again: [llength $touched]"
reroute $touched

# the change's own counts, against the base, with fill counted apart
proc change_counts {base_cells {moved_var ""}} {
    global fill_cells decap_cells resized_names
    if {$moved_var ne ""} { upvar $moved_var moved_names }
    set moved_names {}
    set resized_names {}
    set counts [dict create added 0 moved 0 resized 0 removed 0 fill_added 0 fill_removed 0 decap_added 0 decap_removed 0]
    set present [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set base [expr {[dict exists $base_cells $name] ? [dict get $base_cells $name] : ""}]
        set now [list $master {*}[$inst getLocation] [$inst getOrient]]
        foreach {spacers kind} [list $fill_cells fill $decap_cells decap] {
            if {$master ni $spacers} continue
            if {$base ne $now} { dict incr counts ${kind}_added }
            if {$base eq $now} { dict set present $name 1 }
        }
        if {$master in $fill_cells || $master in $decap_cells} continue
        dict set present $name 1
        if {$base eq ""} {
            dict incr counts added
            continue
        }
        lassign $base base_master x y orient
        if {$master ne $base_master} {
            dict incr counts resized
            lappend resized_names [list $name $base_master $master]
        }
        if {[list $x $y] ne [$inst getLocation]} {
            dict incr counts moved
            lappend moved_names $name
        }
    }
    dict for {name entry} $base_cells {
        if {[dict exists $present $name]} continue
        set master [lindex $entry 0]
        dict incr counts [expr {$master in $fill_cells ? "fill_removed" : $master in $decap_cells ? "decap_removed" : "removed"}]
    }
    return $counts
}

proc route_markers {file} {
    if {![file exists $file]} { return 0 }
    set stream [open $file]
    set count [regexp -all -line {^violation type:} [read $stream]]
    close $stream
    return $count
}

# endpoints of the change: the channel-manager outputs, and all that the channel-manager inputs
# and the cells that the change moves or adds reach
proc change_endpoints {base_cells moved_cells} {
    global fill_cells decap_cells
    set sources [get_ports -filter "direction == input" cm_*]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {$master in $fill_cells || $master in $decap_cells} continue
        if {[dict exists $base_cells $name] && $name ni $moved_cells} continue
        lappend sources {*}[get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $name]] -filter "direction == output"]
    }
    set endpoints [dict create]
    foreach pin [get_fanout -from $sources -endpoints_only -flat] {
        dict set endpoints [get_full_name $pin] 1
    }
    foreach port [get_ports -filter "direction == output" cm_*] {
        dict set endpoints [get_full_name $port] 1
    }
    return $endpoints
}

# the change's endpoints must reach its margins, and every other endpoint must end at its base
# slack or the change's margin, whichever is lower
proc path_misses {stage} {
    global cell_corners base_slacks setup_margin hold_margin reports base_cells moved_cells
    set change [change_endpoints $base_cells $moved_cells]
    set misses [dict create change_setup 0 change_hold 0 other_setup 0 other_hold 0]
    foreach corner [dict keys $cell_corners] {
        foreach {delay check margin} [list max setup $setup_margin min hold $hold_margin] {
            set slacks [endpoint_slacks $corner $delay $reports/${stage}_${corner}_${check}_ends.rpt]
            set base [dict get $base_slacks $corner $delay]
            set change_worst inf
            set other_worst inf
            set base_worst inf
            dict for {pin slack} $slacks {
                if {[dict exists $change $pin]} {
                    set change_worst [expr {min($change_worst, $slack)}]
                    if {$slack < $margin} { dict incr misses change_$check }
                    continue
                }
                set floor $margin
                if {[dict exists $base $pin]} {
                    set floor [expr {min($margin, [dict get $base $pin])}]
                    set base_worst [expr {min($base_worst, [dict get $base $pin])}]
                }
                set other_worst [expr {min($other_worst, $slack)}]
                if {$slack < $floor} { dict incr misses other_$check }
            }
            puts [format "%s %s %s: change's paths worst %.3f, other paths worst %.3f against the base's %.3f" \
                $stage $corner $check $change_worst $other_worst $base_worst]
        }
    }
    return $misses
}

# repair what the extracted wires show, on the changed paths, and route again; a repair needs
# room, so the plain fill comes out for it, while the decoupling cells stay fixed where they are
proc remove_fill {} {
    global fill_cells
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $fill_cells} continue
        odb::dbInst_destroy $inst
        incr removed
    }
    return $removed
}
for {set round 1} {$round <= 3} {incr round} {
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $build_dir/eco.spef
    read_corner_parasitics $build_dir/eco.spef
    stage_report eco_$round
    set paths [path_misses eco_$round]
    set limits [limit_misses]
    set antennas [check_antennas]
    set markers [route_markers $reports/eco_drc.rpt]
    set misses [expr {$limits + [tcl::mathop::+ {*}[dict values $paths]]}]
    dict with paths {
        set summary "change's setup misses $change_setup, hold misses $change_hold; other endpoints below their base and the change's margin: setup $other_setup, hold $other_hold; limit misses $limits, antenna nets $antennas, route markers $markers"
    }
    puts "eco round $round: $summary"
    if {$misses == 0 && $antennas == 0 && $markers == 0} break
    if {$round == 3} { error "after three rounds: $summary" }

    global_route -start_incremental
    puts "fill cells taken out for the repair: [remove_fill]"
    if {$misses > 0} {
        repair_design -slew_margin 15 -cap_margin 15
        if {$budgets_shifted} { source $build_dir/repair_budgets.sdc }
        repair_timing -setup -setup_margin $repair_setup_margin
        # hold only where it misses, since the repair otherwise pads memory inputs far from the
        # change whose hold is merely narrow
        if {[dict get $paths change_hold] + [dict get $paths other_hold] > 0} { repair_timing -hold -hold_margin $repair_hold_margin }
        # the budgets go back as written from the base, since reading the constraints again would
        # take the mean clock arrival of the changed layout, at another reference register
        if {$budgets_shifted} {
            source $build_dir/revision_budgets.sdc
            if {[port_budgets $build_dir/restored.sdc] ne $revision_budgets} { error "the channel-manager budgets differ from the revision's after the repair" }
        }
    }
    if {$antennas > 0} {
        repair_antennas $antenna_cell -ratio_margin 10
    }
    legalize_changed $base_cells $moved_cells
    reroute [changed_nets $base_cells]
}

check_placement -verbose
check_antennas -report_file $reports/antenna_eco.rpt

# the base's fill goes back wherever no changed cell stands, and new fill takes the gaps that
# the change left
proc restore_base_fill {base_cells} {
    global fill_cells
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bin [expr {20 * $dbu}]
    set changed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getName] in $fill_cells} continue
        if {[dict exists $base_cells $name] && [dict get $base_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
        set box [$inst getBBox]
        for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
            for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
                dict lappend changed "$bx,$by" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set restored 0
    set left_out 0
    dict for {name entry} $base_cells {
        lassign $entry master x y orient
        if {$master ni $fill_cells || [$block findInst $name] ne "NULL"} continue
        set cell [$db findMaster $master]
        set right [expr {$x + [$cell getWidth]}]
        set high [expr {$y + [$cell getHeight]}]
        set clear 1
        for {set bx [expr {$x / $bin}]} {$bx <= $right / $bin && $clear} {incr bx} {
            for {set by [expr {$y / $bin}]} {$by <= $high / $bin && $clear} {incr by} {
                if {![dict exists $changed "$bx,$by"]} continue
                foreach box [dict get $changed "$bx,$by"] {
                    lassign $box bl bb br bt
                    if {$x < $br && $bl < $right && $y < $bt && $bb < $high} {
                        set clear 0
                        break
                    }
                }
            }
        }
        if {!$clear} {
            incr left_out
            continue
        }
        set inst [odb::dbInst_create $block $cell $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
    puts "base fill cells put back: $restored, left out under changed cells: $left_out"
}
restore_base_fill $base_cells
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement -verbose
set counts [change_counts $base_cells moved_names]
set stream [open $reports/change_counts.txt w]
puts $stream $counts
foreach entry [lsort -dictionary -index 0 $resized_names] { puts $stream "resized [join $entry { }]" }
close $stream
foreach entry [lsort -dictionary -index 0 $resized_names] { puts "resized instance [join $entry { }]" }

# the moved instances, which the revision's frozen check lets differ from the base
set stream [open $build_dir/frozen_except.toml w]
puts $stream "# written by eco/north_pins.tcl: the instances that the late change moves"
puts $stream "\[frozen\]"
puts $stream "except = \["
foreach name [lsort -dictionary $moved_names] { puts $stream "    \"$name\"," }
if {[llength $removed_decaps]} {
    puts $stream "    # decoupling cells removed under the moved port buffers"
    foreach name [lsort -dictionary $removed_decaps] { puts $stream "    \"$name\"," }
}
puts $stream "\]"
close $stream
dict with counts {
    puts "eco instances: added $added, moved $moved, resized $resized, removed $removed; added and moved [expr {$added + $moved}] of $eco_instance_limit; fill cells removed $fill_removed, added $fill_added; decoupling cells removed $decap_removed, added $decap_added"
    if {$added + $moved > $eco_instance_limit} { error "the change adds and moves [expr {$added + $moved}] instances, over $eco_instance_limit" }
}

drt::check_drc -output_file $reports/final_drc.rpt
report_design_area
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
read_corner_parasitics $build_dir/final.spef
stage_report final
