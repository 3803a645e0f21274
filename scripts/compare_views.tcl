source flow/settings.tcl
source flow/stage_settings.tcl

proc option {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set handoff_dir [option VIEWS_HANDOFF build/handoff/acq_engine]
set corner [option VIEWS_CORNER typ]
set condition [option VIEWS_CONDITION constraints]
set output [option VIEWS_OUTPUT build/views/acq_engine/flat_${corner}_$condition.txt]
if {![dict exists $cell_corners $corner]} { error "no corner $corner" }

# the hand-off netlist with the Liberty of the corner that the timing view was written from,
# which for the cells is the flow platform's copy
set cell_libraries [option VIEWS_CELL_LIBS $platform_dir/lib]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty $cell_libraries/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach macro $sram_cells {
    read_liberty $pdk_ref/sg13g2_sram/lib/${macro}_[dict get $sram_corners $corner].lib
}
read_verilog $handoff_dir/acq_engine.v
link_design acq_engine
read_sdc $handoff_dir/view_$corner.sdc
read_spef $handoff_dir/acq_engine_$corner.spef

# the driver of the hand-off's functional constraints, which the view's constraints leave out
proc apply_driver {} {
    global handoff_dir corner
    set func_sdc $handoff_dir/acq_engine.func_$corner.sdc
    set drivers 0
    set source [open $func_sdc]
    foreach line [split [read $source] "\n"] {
        if {[string match "set_driving_cell *" $line]} {
            uplevel #0 $line
            incr drivers
        }
    }
    close $source
    if {!$drivers} { error "no driving cell in $func_sdc" }
}

# the slews that driver gives at every input, as the first session recorded them, without the
# driving cell itself, which would also delay the clock edge that the view counts from the pin
if {$condition eq "driver"} {
    set slews [option VIEWS_SLEWS [file dirname $output]/flat_${corner}_constraints.txt]
    set count 0
    set source [open $slews]
    foreach line [split [read $source] "\n"] {
        if {[lindex $line 0] ne "slew"} continue
        lassign $line -> port edge delay value
        set_input_transition -$edge -$delay $value [get_ports $port]
        incr count
    }
    close $source
    if {$count != 4 * [llength [all_inputs]]} { error "$count input slews in $slews" }
} elseif {$condition ne "constraints"} {
    error "no condition $condition"
}

# the records are in the view's units
with_output_to_variable units { report_units }
if {![regexp {time 1ns} $units] || ![regexp {capacitance 1pF} $units]} { error "units are not ns and pF: $units" }

file mkdir [file dirname $output]
set stream [open $output.part w]
proc record {args} { puts $::stream [join $args " "] }

# ports by role
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_full_name $source] $clock
    }
    record clock [get_full_name $clock] [get_property $clock period] [get_property $clock is_propagated]
}
set input_ports {}
set output_ports {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $clock_ports $name]} continue
    switch [get_property $port direction] {
        input { lappend input_ports $port }
        output { lappend output_ports $port }
        default { error "port $name is [get_property $port direction]" }
    }
}
record ports [llength $input_ports] [llength $output_ports] [dict size $clock_ports]

# least period as the constraints give it, uncertainty included
with_output_to_variable text { report_clock_min_period }
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    if {![regexp "(^|\n)$name period_min = (\[0-9.\]+)" $text -> -> period]} {
        error "no least period of $name: $text"
    }
    record period $condition $name $period
}

# no path from an input straight to an output, for which the view has no arc
set through [find_timing_paths -from $input_ports -to $output_ports -unconstrained -group_path_count 1]
record through [llength $through]

# the view leaves clock uncertainty to the chip and times the reset ports as ordinary setup
# checks, so both are taken out here, and the resets' hold stays false
set_clock_uncertainty 0 [all_clocks]
unset_path_exceptions -setup -from $input_ports

# when the clock edge reaches a clock port
proc port_edge {clock delay edge} {
    set time [get_property [get_property $clock sources] arrival_${delay}_$edge]
    if {$time eq "" || [string match *INF $time]} { error "no $edge arrival at the port of [get_full_name $clock]" }
    if {$edge eq "fall"} { set time [expr {$time - [get_property $clock period] / 2.0}] }
    return $time
}

# setup and hold at the inputs, as the latest or earliest time at the port, from the clock
# edge at the block's clock pin, that the worst path from the port allows
proc input_checks {condition} {
    global input_ports
    foreach port $input_ports {
        set name [get_full_name $port]
        foreach clock [all_clocks] {
            set source [get_property $clock sources]
            foreach {delay check capture} {max setup_rising min min hold_rising max} {
                set clock_edge [port_edge $clock $capture rise]
                set clock_slew [get_property $source slew_${capture}_rise]
                foreach edge {rise fall} {
                    set path [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay -group_path_count 1]
                    if {![llength $path]} {
                        record none $condition $name [get_full_name $clock] $check $edge
                        continue
                    }
                    # the time at the port by which the data must arrive (setup) or after which it
                    # may change (hold), from the port's arrival and the path's slack
                    set arrival [get_property [lindex [get_property $path points] 0] arrival]
                    set slack [get_property $path slack]
                    set required [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]
                    if {$check eq "setup_rising"} {
                        set figure [expr {[get_property $clock period] + $clock_edge - $required}]
                    } else {
                        set figure [expr {$required - $clock_edge}]
                    }
                    record arc $condition $name [get_full_name $clock] $check $edge $figure \
                        $clock_slew [get_property $port slew_${delay}_$edge] \
                        [get_full_name [get_property $path endpoint]]
                }
            }
        }
    }
}

# total capacitance on an output port's net, which the netlist names as the port
proc port_load {port} {
    set name [get_full_name $port]
    # the body runs in the capturing command's own scope, so it takes the name as a value
    with_output_to_variable text [list report_net -digits 6 $name]
    if {[string first "\n $name output port" $text] < 0} {
        error "the net $name does not reach the output port $name: $text"
    }
    if {![regexp {Total capacitance: ([0-9.eE+-]+)\n} $text -> load]} {
        error "no load of $name: $text"
    }
    return $load
}

# clock to output, late and early, and the port's transition
proc output_arcs {condition} {
    global output_ports
    foreach port $output_ports {
        set name [get_full_name $port]
        set load [port_load $port]
        foreach clock [all_clocks] {
            set source [get_property $clock sources]
            foreach {delay arc} {max rising_edge_late min rising_edge_early} {
                set clock_edge [port_edge $clock $delay rise]
                set clock_slew [get_property $source slew_${delay}_rise]
                foreach edge {rise fall} {
                    set path [find_timing_paths -rise_from $clock -${edge}_to $port -path_delay $delay -group_path_count 1]
                    if {![llength $path]} {
                        record none $condition $name [get_full_name $clock] $arc $edge
                        continue
                    }
                    set arrival [get_property [lindex [get_property $path points] end] arrival]
                    set start [get_full_name [get_property $path startpoint]]
                    record arc $condition $name [get_full_name $clock] $arc $edge \
                        [expr {$arrival - $clock_edge}] $clock_slew $load $start
                    record arc $condition $name [get_full_name $clock] ${arc}_transition $edge \
                        [get_property $port slew_${delay}_$edge] $clock_slew $load $start
                }
            }
            # the view has rising-edge arcs only
            foreach edge {rise fall} {
                if {[llength [find_timing_paths -fall_from $clock -${edge}_to $port -path_delay max -group_path_count 1]]} {
                    record arc $condition $name [get_full_name $clock] falling_edge $edge
                }
            }
        }
    }
}

# earliest and latest arrival of each clock edge over the clock's register pins
proc clock_latencies {condition} {
    set sinks {}
    foreach pin [get_pins -hierarchical */*] {
        if {![get_property $pin is_register_clock]} continue
        foreach clock [get_property $pin clocks] { dict lappend sinks [get_full_name $clock] $pin }
    }
    foreach clock [all_clocks] {
        set name [get_full_name $clock]
        set source [get_property $clock sources]
        if {![dict exists $sinks $name]} {
            record none $condition [get_full_name $source] $name clock_tree rise
            continue
        }
        set half [expr {[get_property $clock period] / 2.0}]
        foreach {edge offset} [list rise 0.0 fall $half] {
            set early {}
            set late {}
            foreach pin [dict get $sinks $name] {
                set time [get_property $pin arrival_min_$edge]
                if {$time ne "" && ![string match *INF $time]} {
                    lappend early [list [expr {$time - $offset}] [get_full_name $pin]]
                }
                set time [get_property $pin arrival_max_$edge]
                if {$time ne "" && ![string match *INF $time]} {
                    lappend late [list [expr {$time - $offset}] [get_full_name $pin]]
                }
            }
            if {![llength $early] || ![llength $late]} { error "no arrival of $name $edge at its registers" }
            set first [lindex [lsort -real -index 0 $early] 0]
            set last [lindex [lsort -real -index 0 $late] end]
            record arc $condition [get_full_name $source] $name min_clock_tree_path $edge \
                [expr {[lindex $first 0] - [port_edge $clock min $edge]}] \
                [get_property $source slew_min_$edge] - [lindex $first 1]
            record arc $condition [get_full_name $source] $name max_clock_tree_path $edge \
                [expr {[lindex $last 0] - [port_edge $clock max $edge]}] \
                [get_property $source slew_max_$edge] - [lindex $last 1]
            record sinks $condition $name $edge [llength $early] [llength $late]
        }
    }
}

input_checks $condition

# the view's delays carry no derating, which the chip applies to them as to any cell
unset_timing_derate
output_arcs $condition
clock_latencies $condition

# input slews for the second session
if {$condition eq "constraints"} {
    apply_driver
    foreach port [all_inputs] {
        foreach edge {rise fall} {
            foreach delay {min max} {
                record slew [get_full_name $port] $edge $delay [get_property $port slew_${delay}_$edge]
            }
        }
    }
}

record end
close $stream
file rename -force $output.part $output
