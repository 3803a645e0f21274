# A timing view of the loaded block, one corner, in OpenROAD's timer: the design must be linked,
# with its parasitics and the view's constraints read. Every table is timed at its own points:
# the clock and data transitions at the block's pins and the total capacitance on each output net.
#
# - setup_rising and hold_rising at each input: port to register with the constraints' derating,
#   without clock uncertainty, input delays or reference pins; the reset ports' maximum delays are
#   taken out, so they get an ordinary setup check against their clock, and their hold stays false
# - rising_edge at each output, delay and transition: clock pin to output without derating; the
#   groups with an sdf_cond hold the early delays, the others the late ones
# - min_clock_tree_path and max_clock_tree_path: earliest and latest arrival over the clock's
#   register and memory clock pins, without derating
# - minimum_period: least period of the clock's own paths, with derating and setup uncertainty
# - min_pulse_width: the widest pulse at the clock pin that any register or memory clock pin needs,
#   from the cells' own minimum pulse widths and the tree's rise and fall delays, without derating

namespace eval timing_view {
    # transitions (ns) at which each input is timed; the last point is the pin's own limit
    variable slews {0 0.0186 0.0466 0.0966 0.174 0.3294 0.6408}
    # loads (pF) at which each output is timed, after the net's own capacitance; the last point is
    # the driver's own limit
    variable loads {0.0468 0.078 0.1296 0.216 0.36}
}

# {CELL/PIN {rise_capacitance fall_capacitance max_capacitance mpw_rise mpw_fall}} of the Liberty
# files, where each minimum pulse width is {index values} of the pin's own min_pulse_width arc
proc timing_view::liberty_pins {paths} {
    set facts {}
    foreach path $paths {
        set stream [open $path]
        set text [read $stream]
        close $stream
        regsub -all {/\*.*?\*/} $text "" text
        regsub -all {\\\r?\n} $text " " text
        set groups {}
        foreach line [split $text "\n"] {
            set opens [regexp -all {\{} $line]
            set closes [regexp -all {\}} $line]
            if {$opens && [regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $line -> kind name]} {
                lappend groups [list $kind $name]
                incr opens -1
            }
            for {} {$opens > 0} {incr opens -1} { lappend groups [list {} {}] }
            set kinds [lmap group $groups { lindex $group 0 }]
            set cell [lindex $groups [lsearch $kinds cell] 1]
            set pin [lindex $groups [lsearch $kinds pin] 1]
            if {[regexp {^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;} $line -> name value]} {
                set inner [lindex $kinds end]
                if {$inner eq "pin" && $name in {capacitance rise_capacitance fall_capacitance max_capacitance}} {
                    dict set facts $cell/$pin $name $value
                } elseif {$inner eq "timing" && $name in {timing_type related_pin}} {
                    dict set facts $cell/$pin timing $name $value
                }
            } elseif {[regexp {^\s*(index_1|values)\s*\(\s*"([^)]*)"\s*\)\s*;} $line -> name value]
                      && [lindex $kinds end] in {rise_constraint fall_constraint}
                      && [dict exists $facts $cell/$pin timing timing_type]
                      && [dict exists $facts $cell/$pin timing related_pin]
                      && [dict get $facts $cell/$pin timing timing_type] eq "min_pulse_width"
                      && [dict get $facts $cell/$pin timing related_pin] eq $pin} {
                set edge [expr {[lindex $kinds end] eq "rise_constraint" ? "mpw_rise" : "mpw_fall"}]
                dict set facts $cell/$pin $edge $name [lmap number [split [string map {"\"" "" " " ""} $value] ","] { expr {double($number)} }]
            }
            for {} {$closes > 0} {incr closes -1} {
                if {[lindex $groups end 0] eq "timing" && $cell ne "" && $pin ne ""} {
                    dict unset facts $cell/$pin timing
                }
                set groups [lrange $groups 0 end-1]
            }
        }
        if {[llength $groups]} { error "$path: [llength $groups] groups left open" }
    }
    return $facts
}

# linear inter- and extrapolation in a one-variable table
proc timing_view::lookup {index values point} {
    if {[llength $index] == 1} { return [lindex $values 0] }
    set place 0
    while {$place < [llength $index] - 2 && $point > [lindex $index [expr {$place + 1}]]} { incr place }
    set low [lindex $index $place]
    set high [lindex $index [expr {$place + 1}]]
    set share [expr {($point - $low) / ($high - $low)}]
    set first [lindex $values $place]
    return [expr {$first + $share * ([lindex $values [expr {$place + 1}]] - $first)}]
}

# the body of with_output_to_variable runs in its own scope, so it is given as a value
proc timing_view::capture {args} {
    with_output_to_variable text $args
    return $text
}

# {limit slack} of the worst pin of a net in a max_slew or max_capacitance check
proc timing_view::net_limit {check net} {
    set text [capture report_check_types -$check -verbose -digits 6 -net [get_nets $net]]
    set label [dict get {max_slew "max slew" max_capacitance "max capacitance"} $check]
    if {![regexp "$label\\s+(\[0-9.eE+-\]+)\\n" $text -> limit] || ![regexp {Slack\s+([0-9.eE+-]+)} $text -> slack]} {
        error "no $check limit on the net $net: $text"
    }
    return [list $limit $slack]
}

# {wire rise fall total} capacitance of a port's net, which the netlist names as the port
proc timing_view::net_capacitance {port liberty} {
    set name [get_full_name $port]
    set text [capture report_net -digits 6 $name]
    if {[string first "\n $name [get_property $port direction] port" $text] < 0} {
        error "the net $name does not reach the port $name: $text"
    }
    set number {[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?}
    if {![regexp "Wire capacitance: ($number)" $text -> wire] || ![regexp "Total capacitance: ($number)(?:-($number))?\n" $text -> low high]} {
        error "no capacitance of $name: $text"
    }
    set rise $wire
    set fall $wire
    foreach pin [get_pins -of_objects [get_nets $name]] {
        if {[get_property $pin direction] ne "input"} continue
        set key [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
        if {![dict exists $liberty $key capacitance]} { error "no capacitance of $key in the Liberty" }
        set facts [dict get $liberty $key]
        set rise [expr {$rise + [dict get $facts [expr {[dict exists $facts rise_capacitance] ? "rise_capacitance" : "capacitance"}]]}]
        set fall [expr {$fall + [dict get $facts [expr {[dict exists $facts fall_capacitance] ? "fall_capacitance" : "capacitance"}]]}]
    }
    return [list $wire $rise $fall [expr {$high eq "" ? $low : $high}]]
}

proc timing_view::number {value {digits 5}} {
    if {$value eq "" || [string match -nocase *inf* $value]} { error "no figure: $value" }
    set text [format %.${digits}f $value]
    regsub {(\.\d*?)0+$} $text {\1} text
    regsub {\.$} $text "" text
    if {$text eq "-0"} { set text 0 }
    return $text
}

proc timing_view::write {path library_name liberty_paths area} {
    variable slews
    variable loads
    set started [clock seconds]
    set liberty [liberty_pins $liberty_paths]

    # the cell Liberty's operating point
    set stream [open [lindex $liberty_paths 0]]
    set header [read $stream 20000]
    close $stream
    foreach name {nom_process nom_temperature nom_voltage} {
        if {![regexp "\n\\s*$name\\s*:\\s*(\[0-9.eE+-\]+)\\s*;" $header -> nominal($name)]} {
            error "[lindex $liberty_paths 0]: no $name"
        }
    }

    # ports by role
    set clocks [all_clocks]
    set clock_of {}
    foreach clock $clocks {
        if {![get_property $clock is_propagated]} { error "clock [get_full_name $clock] is ideal" }
        foreach source [get_property $clock sources] {
            dict set clock_of [get_full_name $source] $clock
        }
    }
    set inputs {}
    set outputs {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        switch [get_property $port direction] {
            input { if {![dict exists $clock_of $name]} { lappend inputs $port } }
            output { lappend outputs $port }
            default { error "port $name is [get_property $port direction]" }
        }
    }
    set clock_ports [lmap name [dict keys $clock_of] { get_ports $name }]
    if {[llength [find_timing_paths -from $inputs -to $outputs -unconstrained -group_path_count 1]]} {
        error "a path from an input straight to an output, which a view cannot carry"
    }

    # least period at the constraints' own conditions
    foreach clock $clocks {
        set least_period([get_full_name $clock]) [expr {[sta::find_clk_min_period $clock 0] * 1e9}]
    }

    # limits: each input pin takes the transition at which the worst pin of its net reaches its
    # limit, and each output the limits of its net and driver
    foreach port [concat $clock_ports $inputs] {
        set name [get_full_name $port]
        lassign [net_limit max_slew $name] limit($name)
        set_input_transition $limit($name) $port
    }
    foreach port [concat $clock_ports $inputs] {
        set name [get_full_name $port]
        lassign [net_limit max_slew $name] - slack
        set max_transition($name) [expr {$limit($name) + min($slack, 0.0)}]
        set capacitance($name) [net_capacitance $port $liberty]
    }
    set_input_transition 0 [concat $clock_ports $inputs]
    set_load 0 $outputs
    foreach port $outputs {
        set name [get_full_name $port]
        set max_transition($name) [lindex [net_limit max_slew $name] 0]
        set max_capacitance($name) [lindex [net_limit max_capacitance $name] 0]
        set capacitance($name) [net_capacitance $port $liberty]
        set own($name) [lindex $capacitance($name) 3]
    }

    # which arcs exist, found once at zero transitions, with the reset ports' maximum delays out
    unset_path_exceptions -setup -from $inputs
    set arcs {}
    foreach port $inputs {
        set name [get_full_name $port]
        foreach clock $clocks {
            foreach delay {max min} {
                foreach edge {rise fall} {
                    if {[llength [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay -group_path_count 1]]} {
                        dict set arcs $name [get_full_name $clock] $delay $edge 1
                    }
                }
            }
        }
        if {[dict exists $arcs $name] && [dict size [dict get $arcs $name]] > 1} {
            error "input $name has paths to the clocks [dict keys [dict get $arcs $name]], and its slack cannot tell them apart"
        }
    }
    foreach port $outputs {
        set name [get_full_name $port]
        foreach clock $clocks {
            foreach delay {max min} {
                foreach edge {rise fall} {
                    if {[llength [find_timing_paths -rise_from $clock -${edge}_to $port -path_delay $delay -group_path_count 1]]} {
                        dict set arcs $name [get_full_name $clock] $delay $edge 1
                    }
                }
            }
            if {[llength [find_timing_paths -fall_from $clock -to $port -path_delay max -group_path_count 1]]} {
                error "output $name is launched by a falling edge of [get_full_name $clock], which the view has no arc for"
            }
        }
        if {[dict exists $arcs $name] && [dict size [dict get $arcs $name]] > 1} {
            error "output $name has paths from the clocks [dict keys [dict get $arcs $name]]"
        }
    }

    # each port's budget from its clock's ideal edge, so that a port's slack gives its arc; the
    # chip adds its own uncertainty, and the reset ports get an ordinary setup check
    foreach port [concat $inputs $outputs] {
        set name [get_full_name $port]
        if {![dict exists $arcs $name]} continue
        set clock [get_clocks [lindex [dict keys [dict get $arcs $name]] 0]]
        if {[get_property $port direction] eq "input"} {
            unset_input_delay $port
            set_input_delay -clock $clock 0 $port
        } else {
            unset_output_delay $port
            set_output_delay -clock $clock 0 $port
        }
    }
    set_clock_uncertainty 0 $clocks

    # the register and memory clock pins of each clock
    set sinks {}
    foreach pin [get_pins -hierarchical */*] {
        if {![get_property $pin is_register_clock]} continue
        foreach clock [get_property $pin clocks] {
            dict lappend sinks [get_full_name $clock] $pin
        }
    }

    # each input pin's transitions, and each output's loads
    foreach port [concat $clock_ports $inputs] {
        set name [get_full_name $port]
        set index($name) [concat $slews [list $max_transition($name)]]
    }
    foreach port $outputs {
        set name [get_full_name $port]
        set load_index($name) [concat [list $own($name)] $loads [list $max_capacitance($name)]]
    }

    # derated checks at the inputs: for each clock transition, every data transition
    set points [llength $slews]
    for {set i 0} {$i <= $points} {incr i} {
        foreach port $clock_ports {
            set_input_transition [lindex $index([get_full_name $port]) $i] $port
        }
        for {set j 0} {$j <= $points} {incr j} {
            foreach port $inputs {
                set_input_transition [lindex $index([get_full_name $port]) $j] $port
            }
            foreach port $inputs {
                set name [get_full_name $port]
                if {![dict exists $arcs $name]} continue
                set clock [get_clocks [lindex [dict keys [dict get $arcs $name]] 0]]
                set period [get_property $clock period]
                foreach delay {max min} {
                    foreach edge {rise fall} {
                        if {![dict exists $arcs $name [get_full_name $clock] $delay $edge]} continue
                        set slack [get_property $port slack_${delay}_$edge]
                        set figure [expr {$delay eq "max" ? $period - $slack : -$slack}]
                        dict set table($name,$delay,$edge) $i,$j [number $figure]
                    }
                }
            }
        }
    }

    # clock paths and outputs without derating and outputs: for each clock transition, every load
    unset_timing_derate
    foreach port $inputs { set_input_transition 0 $port }
    for {set i 0} {$i <= $points} {incr i} {
        foreach port $clock_ports {
            set_input_transition [lindex $index([get_full_name $port]) $i] $port
        }
        foreach clock $clocks {
            set name [get_full_name $clock]
            if {![dict exists $sinks $name]} continue
            set source [get_property $clock sources]
            set half [expr {[get_property $clock period] / 2.0}]
            foreach edge {rise fall} offset [list 0.0 $half] {
                set early {}
                set late {}
                foreach pin [dict get $sinks $name] {
                    set time [get_property $pin arrival_min_$edge]
                    if {$time ne "" && ![string match -nocase *inf $time]} { lappend early [expr {$time - $offset}] }
                    set time [get_property $pin arrival_max_$edge]
                    if {$time ne "" && ![string match -nocase *inf $time]} { lappend late [expr {$time - $offset}] }
                }
                if {![llength $early] || ![llength $late]} { error "no arrival of $name $edge at its registers" }
                set edge_min [expr {[get_property $source arrival_min_$edge] - $offset}]
                set edge_max [expr {[get_property $source arrival_max_$edge] - $offset}]
                dict set table($name,tree_min,$edge) $i [number [expr {[tcl::mathfunc::min {*}$early] - $edge_min}]]
                dict set table($name,tree_max,$edge) $i [number [expr {[tcl::mathfunc::max {*}$late] - $edge_max}]]
            }
            # high pulse from the rise to the fall, low pulse from the fall to the next rise
            set high ""
            set low ""
            foreach pin [dict get $sinks $name] {
                set key [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
                if {![dict exists $liberty $key]} { error "no Liberty pin $key" }
                set rise [get_property $pin arrival_max_rise]
                set fall [get_property $pin arrival_max_fall]
                if {$rise eq "" || $fall eq "" || [string match -nocase *inf $rise] || [string match -nocase *inf $fall]} continue
                set fall [expr {$fall - $half}]
                if {[dict exists $liberty $key mpw_rise]} {
                    set width [lookup {*}[dict values [dict get $liberty $key mpw_rise]] [get_property $pin slew_max_rise]]
                    set need [expr {$width + $rise - $fall}]
                    if {$high eq "" || $need > $high} { set high $need }
                }
                if {[dict exists $liberty $key mpw_fall]} {
                    set width [lookup {*}[dict values [dict get $liberty $key mpw_fall]] [get_property $pin slew_max_fall]]
                    set need [expr {$width + $fall - $rise}]
                    if {$low eq "" || $need > $low} { set low $need }
                }
            }
            if {$high ne ""} { dict set table($name,pulse,rise) $i [number $high] }
            if {$low ne ""} { dict set table($name,pulse,fall) $i [number $low] }
        }
        for {set k 0} {$k < [llength $loads] + 2} {incr k} {
            foreach port $outputs {
                set name [get_full_name $port]
                set_load [expr {max(0.0, [lindex $load_index($name) $k] - $own($name))}] $port
            }
            foreach port $outputs {
                set name [get_full_name $port]
                if {![dict exists $arcs $name]} continue
                set clock [get_clocks [lindex [dict keys [dict get $arcs $name]] 0]]
                set period [get_property $clock period]
                set edge_max [get_property [get_property $clock sources] arrival_max_rise]
                set edge_min [get_property [get_property $clock sources] arrival_min_rise]
                foreach delay {max min} {
                    foreach edge {rise fall} {
                        if {![dict exists $arcs $name [get_full_name $clock] $delay $edge]} continue
                        set slack [get_property $port slack_${delay}_$edge]
                        set figure [expr {$delay eq "max" ? $period - $slack - $edge_max : $slack - $edge_min}]
                        dict set table($name,$delay,$edge) $i,$k [number $figure]
                        if {$i == 0} {
                            dict set table($name,${delay}_transition,$edge) $k [number [get_property $port slew_${delay}_$edge]]
                        }
                    }
                }
            }
        }
    }

    # the Liberty text: templates as the tables need them
    set templates {}
    proc ::timing_view::template {variables indices} {
        upvar templates templates
        set key [list $variables $indices]
        if {![dict exists $templates $key]} {
            dict set templates $key template_[expr {[dict size $templates] + 1}]
        }
        return [dict get $templates $key]
    }
    proc ::timing_view::one {group template values} {
        return "        $group\($template\) \{\n values(\"[join $values ,]\");\n        \}\n"
    }
    proc ::timing_view::two {group template rows} {
        set text "        $group\($template\) \{\n values("
        append text [join [lmap row $rows { string cat "\"" [join $row ,] "\"" }] ",\\\n "]
        append text ");\n        \}\n"
        return $text
    }
    proc ::timing_view::rows {cells first second} {
        set rows {}
        for {set i 0} {$i < $first} {incr i} {
            set row {}
            for {set j 0} {$j < $second} {incr j} { lappend row [dict get $cells $i,$j] }
            lappend rows $row
        }
        return $rows
    }
    proc ::timing_view::column {cells count} {
        set values {}
        for {set i 0} {$i < $count} {incr i} { lappend values [dict get $cells $i] }
        return $values
    }

    set pin_text {}
    foreach port [concat $clock_ports $inputs $outputs] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        lassign $capacitance($name) wire rise fall
        if {$direction eq "output"} { set rise $wire; set fall $wire }
        set text "    pin(\"$name\") \{\n      direction : $direction;\n"
        if {[dict exists $clock_of $name]} { append text "      clock : true;\n" }
        append text "      capacitance : [format %.4f [expr {max($rise, $fall)}]];\n"
        append text "      rise_capacitance : [number $rise 6];\n"
        append text "      rise_capacitance_range ([number $rise 6], [number $rise 6]);\n"
        append text "      fall_capacitance : [number $fall 6];\n"
        append text "      fall_capacitance_range ([number $fall 6], [number $fall 6]);\n"
        append text "      max_transition : [format %.5f $max_transition($name)];\n"
        if {$direction eq "output"} {
            append text "      max_capacitance : [format %.5f $max_capacitance($name)];\n"
        }
        set count [expr {[info exists index($name)] ? [llength $index($name)] : 0}]
        if {[dict exists $clock_of $name]} {
            set clock [dict get $clock_of $name]
            set clock_name [get_full_name $clock]
            set transitions $index($name)
            if {[info exists table($clock_name,pulse,rise)] || [info exists table($clock_name,pulse,fall)]} {
                set tpl [template related_pin_transition [list $transitions]]
                append text "      timing() \{\n        related_pin : \"$name\";\n        timing_type : min_pulse_width;\n"
                foreach edge {rise fall} {
                    if {[info exists table($clock_name,pulse,$edge)]} {
                        append text [one ${edge}_constraint $tpl [column $table($clock_name,pulse,$edge) $count]]
                    }
                }
                append text "      \}\n"
            }
            set period [number $least_period($clock_name)]
            append text "      timing() \{\n        related_pin : \"$name\";\n        timing_type : minimum_period;\n"
            foreach edge {rise fall} {
                append text "        ${edge}_constraint(scalar) \{\n          values(\"$period\");\n        \}\n"
            }
            append text "      \}\n"
            if {[info exists table($clock_name,tree_min,rise)]} {
                set tpl [template input_net_transition [list $transitions]]
                foreach kind {tree_min tree_max} type {min_clock_tree_path max_clock_tree_path} {
                    append text "      timing() \{\n        timing_sense : positive_unate;\n        timing_type : $type;\n"
                    foreach edge {rise fall} {
                        append text [one cell_$edge $tpl [column $table($clock_name,$kind,$edge) $count]]
                    }
                    append text "      \}\n"
                }
            }
        } elseif {$direction eq "input" && [dict exists $arcs $name]} {
            set clock_name [lindex [dict keys [dict get $arcs $name]] 0]
            set clock_pin [get_full_name [get_property [get_clocks $clock_name] sources]]
            set tpl [template {related_pin_transition constrained_pin_transition} [list $index($clock_pin) $index($name)]]
            foreach delay {min max} type {hold_rising setup_rising} {
                if {![info exists table($name,$delay,rise)] && ![info exists table($name,$delay,fall)]} continue
                append text "      timing() \{\n        related_pin : \"$clock_pin\";\n        timing_type : $type;\n"
                foreach edge {rise fall} {
                    if {[info exists table($name,$delay,$edge)]} {
                        append text [two ${edge}_constraint $tpl [rows $table($name,$delay,$edge) [llength $index($clock_pin)] $count]]
                    }
                }
                append text "      \}\n"
            }
        } elseif {$direction eq "output" && [dict exists $arcs $name]} {
            set clock_name [lindex [dict keys [dict get $arcs $name]] 0]
            set clock_pin [get_full_name [get_property [get_clocks $clock_name] sources]]
            set delay_tpl [template {input_net_transition total_output_net_capacitance} [list $index($clock_pin) $load_index($name)]]
            set slew_tpl [template total_output_net_capacitance [list $load_index($name)]]
            set loads_count [llength $load_index($name)]
            foreach delay {min max} {
                if {![info exists table($name,$delay,rise)] && ![info exists table($name,$delay,fall)]} continue
                append text "      timing() \{\n        related_pin : \"$clock_pin\";\n        timing_type : rising_edge;\n"
                if {$delay eq "min"} { append text "        sdf_cond : \"1'b1\";\n" }
                foreach edge {rise fall} {
                    if {![info exists table($name,$delay,$edge)]} continue
                    append text [two cell_$edge $delay_tpl [rows $table($name,$delay,$edge) [llength $index($clock_pin)] $loads_count]]
                    append text [one ${edge}_transition $slew_tpl [column $table($name,${delay}_transition,$edge) $loads_count]]
                }
                append text "      \}\n"
            }
        }
        append text "    \}\n"
        dict set pin_text $name $text
    }

    # scalar pins by name, then each bus from its first bit down
    set buses {}
    set scalars {}
    foreach name [dict keys $pin_text] {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
        } else {
            lappend scalars $name
        }
    }
    set cell_text ""
    foreach name [lsort $scalars] { append cell_text [dict get $pin_text $name] }
    set type_text ""
    foreach base [lsort [dict keys $buses]] {
        set bits [lsort -integer -decreasing [dict get $buses $base]]
        set first [lindex $bits 0]
        set last [lindex $bits end]
        if {[llength $bits] != $first - $last + 1} { error "bus $base lacks bits" }
        append type_text "  type (\"$base\") \{\n    base_type : array;\n    data_type : bit;\n    bit_width : [llength $bits];\n"
        append type_text "    bit_from : $first;\n    bit_to : $last;\n  \}\n"
        set direction [get_property [get_ports "$base\[$first\]"] direction]
        append cell_text "    bus(\"$base\") \{\n      bus_type : $base;\n      direction : $direction;\n      capacitance : 0.0000;\n"
        foreach bit $bits { append cell_text [dict get $pin_text "$base\[$bit\]"] }
        append cell_text "    \}\n"
    }

    set voltage [number $nominal(nom_voltage)]
    set text "/* Written by flow/handoff.tcl in OpenROAD's timer from the hand-off netlist, parasitics and constraints. */\n"
    append text "library ($library_name) \{\n  comment : \"\";\n  /* Early times stand in the groups with an sdf_cond. */\n"
    append text "  delay_model : table_lookup;\n  simulation : false;\n  capacitive_load_unit (1,pF);\n"
    append text "  leakage_power_unit : 1pW;\n  current_unit : \"1uA\";\n  pulling_resistance_unit : \"1kohm\";\n"
    append text "  time_unit : \"1ns\";\n  voltage_unit : \"1V\";\n  library_features(report_delay_calculation);\n\n"
    foreach name {input_threshold_pct_rise input_threshold_pct_fall output_threshold_pct_rise output_threshold_pct_fall} {
        append text "  $name : 50;\n"
    }
    foreach name {slew_lower_threshold_pct_rise slew_lower_threshold_pct_fall} { append text "  $name : 20;\n" }
    foreach name {slew_upper_threshold_pct_rise slew_upper_threshold_pct_fall} { append text "  $name : 80;\n" }
    append text "  slew_derate_from_library : 1.000;\n\n"
    append text "  nom_process : [number $nominal(nom_process)];\n  nom_temperature : [number $nominal(nom_temperature)];\n"
    append text "  nom_voltage : $voltage;\n\n  voltage_map(\"VDD\", $voltage);\n  voltage_map(\"VSS\", 0.00);\n"
    dict for {key name} $templates {
        lassign $key variables indices
        append text "  lu_table_template($name) \{\n"
        set number 1
        foreach variable $variables { append text "    variable_$number : $variable;\n"; incr number }
        set number 1
        foreach values $indices {
            append text "    index_$number\(\"[join [lmap value $values { number $value 7 }] ,]\"\);\n"
            incr number
        }
        append text "  \}\n"
    }
    append text $type_text
    append text "\n  cell (\"acq_engine\") \{\n    area : [format %.3f $area];\n    is_macro_cell : true;\n"
    append text "    timing_model_type : extracted;\n"
    append text "    pg_pin(\"VDD\") \{\n      pg_type : primary_power;\n      voltage_name : \"VDD\";\n    \}\n"
    append text "    pg_pin(\"VSS\") \{\n      pg_type : primary_ground;\n      voltage_name : \"VSS\";\n    \}\n"
    append text $cell_text
    append text "  \}\n\n\}\n"

    set stream [open $path w]
    puts -nonewline $stream $text
    close $stream
    puts "timing view $library_name: [llength $clock_ports] clock pins, [llength $inputs] inputs, [llength $outputs] outputs, [dict size $templates] templates, [expr {[clock seconds] - $started}] s"
}
