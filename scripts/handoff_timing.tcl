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
    # corner themselves once the parasitics are in; each budget then counts from the pin that
    # sign-off chose, as the hand-off's do; TIMING_BUILD names a copy of the layout folder
    source flow/revisions.tcl
    set build_dir [option TIMING_BUILD [revision_setting $revision build]]
    set sdc [revision_setting $revision $mode]
    foreach path $libraries {
        read_liberty $path
    }
    read_db $build_dir/final.odb
    read_spef $handoff_dir/acq_engine_$corner.spef

    source flow/signoff_pins.tcl
    set signoff_sdc [option TIMING_SIGNOFF build/signoff/$revision]/timing/$mode/[dict get $cell_corners $corner]/effective.sdc
    proc take_signoff_pin {pins name - -} {
        upvar #0 $name words
        lassign $words - clock - pin
        if {![dict exists $pins $clock]} { error "sign-off chose no reference pin of $clock" }
        puts "reference pin of $clock: [get_full_name $pin] by this timer, [dict get $pins $clock] by sign-off"
        set words [list -clock $clock -reference_pin [get_pins [dict get $pins $clock]]]
    }
    foreach name {clk_outside ring_outside fe_outside} {
        trace add variable ::$name write [list take_signoff_pin [signoff_reference_pins $signoff_sdc]]
    }
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    puts "input $signoff_sdc"
} elseif {$session eq "signoff"} {
    # sign-off's own run of this mode and corner: the layout it exported, its parasitics and the
    # constraints as its session held them; the layout comes from the DEF, since the timer does
    # not read the older schema of sign-off's database
    set signoff_dir [option TIMING_SIGNOFF build/signoff/$revision]
    set suffix [dict get $cell_corners $corner]
    set def $signoff_dir/layout/final.def
    set spef $signoff_dir/parasitics/$suffix.spef
    set sdc $signoff_dir/timing/$mode/$suffix/effective.sdc
    foreach path [list $tech_lef $cell_lef {*}$macro_lefs] {
        read_lef $path
    }
    foreach path $libraries {
        read_liberty $path
    }
    read_def $def
    read_spef $spef
    # sign-off wrote its constraints with capacitance in fF
    set_cmd_units -time ns -capacitance fF -resistance kohm
    read_sdc $sdc
    foreach path [list $tech_lef $cell_lef {*}$macro_lefs {*}$libraries $def $spef $sdc] {
        puts "input $path"
    }

    # the reference pin of each clock's budgets, one for all of its ports
    source flow/signoff_pins.tcl
    dict for {clock pin} [signoff_reference_pins $sdc] {
        set name [dict get {clk clk_outside ring_clk ring_outside fe_clk fe_outside} $clock]
        set ::$name [list -clock $clock -reference_pin [get_pins $pin]]
    }
} else {
    error "TIMING_SESSION is handoff, flow or signoff, not $session"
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
