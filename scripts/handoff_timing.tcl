source flow/settings.tcl
source flow/stage_settings.tcl

proc option {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set session [option TIMING_SESSION handoff]
set revision [option TIMING_REVISION acq_engine]
set mode [option TIMING_MODE func]
set corner [option TIMING_CORNER slow]
set handoff_dir [option TIMING_HANDOFF build/handoff/$revision]
set figures_path $::env(TIMING_FIGURES)
set_thread_count 2

# one corner a session, with the Liberty that the flow and sign-off read
if {![dict exists $cell_corners $corner]} { error "no corner $corner" }
set libraries [list $platform_dir/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib]
foreach macro $sram_cells {
    lappend libraries $pdk_ref/sg13g2_sram/lib/${macro}_[dict get $sram_corners $corner].lib
}

if {$session eq "handoff"} {
    # hand-off only: its netlist, parasitics and constraints, with the kit's views
    set lefs [list $pdk_ref/sg13g2_stdcell/lef/sg13g2_tech.lef $pdk_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
    foreach macro $sram_cells {
        lappend lefs $pdk_ref/sg13g2_sram/lef/$macro.lef
    }
    foreach path $lefs {
        read_lef $path
    }
    foreach path $libraries {
        read_liberty $path
    }

    # a name in the constraints that matches nothing stops the session
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$command ::matched_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            if {[llength $args] == 1} {
                foreach pattern [lindex $args 0] {
                    if {![llength [::matched_COMMAND -quiet $pattern]]} { error "COMMAND: $pattern matches nothing" }
                }
            }
            set found [::matched_COMMAND {*}$args]
            if {![llength $found] && "-quiet" ni $args} { error "COMMAND $args matches nothing" }
            return $found
        }]
    }

    set sdc $handoff_dir/acq_engine.${mode}_$corner.sdc
    set spef $handoff_dir/acq_engine_$corner.spef
    read_verilog $handoff_dir/acq_engine.v
    link_design acq_engine
    read_sdc $sdc
    read_spef $spef
    foreach path [list {*}$lefs {*}$libraries $handoff_dir/acq_engine.v $sdc $spef] {
        puts "input $path"
    }
} elseif {$session eq "flow"} {
    # the routed database with the flow's constraints, which measure the clock arrival at this
    # corner themselves once the parasitics are in
    if {$revision eq "acq_engine_eco"} {
        source eco/settings.tcl
    }
    set sdc [dict get [dict create func $func_sdc shift flow/acq_engine.shift.sdc] $mode]
    foreach path $libraries {
        read_liberty $path
    }
    read_db $build_dir/final.odb
    read_spef $handoff_dir/acq_engine_$corner.spef
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
} else {
    error "TIMING_SESSION is handoff or flow, not $session"
}

# worst slack of the paths, in ns, or none
proc worst {args} {
    set slack ""
    foreach end [find_timing_paths -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set value [expr {[$end slack] * 1e9}]
        if {$slack eq "" || $value < $slack} { set slack $value }
    }
    expr {$slack eq "" ? "none" : [format %.6f $slack]}
}

set lines [list [list session $session $revision $mode $corner]]
foreach name {clk_outside ring_outside fe_outside} {
    if {![info exists ::$name]} { error "the $mode constraints set no $name" }
    lassign [set ::$name] - clock - pin
    if {$pin eq ""} { error "$name in the $mode constraints has no reference pin" }
    lappend lines [list reference $name $clock [get_full_name $pin]]
}

set signal_inputs [lmap port [all_inputs -no_clocks] { get_full_name $port }]
foreach port [all_inputs] {
    if {[get_full_name $port] ni $signal_inputs} { lappend lines [list clock [get_full_name $port]] }
}
foreach check {setup hold} delay {max min} {
    lappend lines [list design $corner $check [worst -path_delay $delay]]
    foreach port [all_inputs -no_clocks] {
        lappend lines [list port [get_full_name $port] input $corner $check [worst -from $port -path_delay $delay]]
    }
    foreach port [all_outputs] {
        lappend lines [list port [get_full_name $port] output $corner $check [worst -to $port -path_delay $delay]]
    }
}
lappend lines end

set stream [open $figures_path.part w]
puts $stream [join [lmap line $lines { join $line "\t" }] "\n"]
close $stream
file rename -force $figures_path.part $figures_path
