# clk's sinks, their arrivals and the limits of the specification's Clock tree section, as the
# clock-tree check and the kit Liberty timing both measure them; a check may tighten a limit
# through its variable, for a test that must fail

proc clock_tree_option {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# latest clk arrival at every corner, skew over all sinks, and how far an SRAM clock pin may come
# before the registers' mean arrival, in ns
proc clock_tree_limits {} {
    dict create insertion [clock_tree_option CHECK_MAX_INSERTION 3.0] \
        skew [clock_tree_option CHECK_MAX_SKEW 0.6] early [clock_tree_option CHECK_MAX_EARLY 0.40]
}

# sinks of clk: registers, also behind the clock gates, and the memory clock pins; returns
# {registers memory_pins problems}, with the pins by name
proc clock_tree_sinks {} {
    set block [ord::get_db_block]
    set memory_pins {}
    set problems {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^[AB]_CLK$} $pin]} {
                if {[$iterm getNet] eq "NULL"} { lappend problems "[$inst getName]/$pin has no clock" }
                lappend memory_pins [get_full_name [get_pins "[$inst getName]/$pin"]]
            }
        }
    }
    set registers {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {$name in $memory_pins} continue
        lappend registers $name
    }
    if {[llength $registers] < 1000 || [llength $memory_pins] != 20} { lappend problems "sinks of clk are not the design's" }
    list $registers $memory_pins $problems
}

# late arrival of a clock's rising edge at a pin, at the scene given, or at the session's only one
proc clock_tree_arrival {pin {scene ""} {clock clk}} {
    set command [list report_arrival -digits 4]
    if {$scene ne ""} { lappend command -scene $scene }
    lappend command [get_pins $pin]
    with_output_to_variable report $command
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
        error "no arrival of $clock at $pin at the [expr {$scene eq "" ? "session's" : $scene}] corner: $report"
    }
    return $late
}

# register clock pins of another clock, which reaches no memory
proc clock_tree_registers {clock} {
    set registers [lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] { get_full_name $pin }]
    if {![llength $registers]} { error "$clock reaches no register" }
    return $registers
}

# mean, earliest and latest arrival and skew over the given sinks of a clock, in ns
proc clock_tree_spread {clock sinks {scene ""}} {
    set times [lmap pin $sinks { clock_tree_arrival $pin $scene $clock }]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    dict create mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] earliest $earliest latest $latest \
        skew [expr {$latest - $earliest}]
}

# mean register arrival, earliest and latest arrival over all sinks, skew, and the memory pins'
# least and greatest offset from the register mean, in ns
proc clock_tree_figures {registers memory_pins {scene ""}} {
    set times {}
    foreach pin $registers { lappend times [clock_tree_arrival $pin $scene] }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set memory_offsets {}
    foreach pin $memory_pins {
        set time [clock_tree_arrival $pin $scene]
        lappend times $time
        lappend memory_offsets [expr {$time - $mean}]
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    dict create mean $mean earliest $earliest latest $latest skew [expr {$latest - $earliest}] \
        memory_first [tcl::mathfunc::min {*}$memory_offsets] memory_last [tcl::mathfunc::max {*}$memory_offsets]
}

# the limits that the figures of one corner break, one text each
proc clock_tree_failures {corner figures limits} {
    set failures {}
    set latest [dict get $figures latest]
    set skew [dict get $figures skew]
    set early [expr {-[dict get $figures memory_first]}]
    if {$latest > [dict get $limits insertion]} {
        lappend failures [format "%s: insertion %.3f ns over %.3f" $corner $latest [dict get $limits insertion]]
    }
    if {$skew > [dict get $limits skew]} {
        lappend failures [format "%s: skew %.3f ns over %.3f" $corner $skew [dict get $limits skew]]
    }
    if {$early > [dict get $limits early]} {
        lappend failures [format "%s: a memory clock %.3f ns ahead of the register mean, over %.3f" $corner $early [dict get $limits early]]
    }
    return $failures
}
