source flow/settings.tcl
source flow/stage_settings.tcl

# base, or the late-change revision with its own layout and port budgets
set revision [expr {[info exists ::env(HANDOFF_REVISION)] ? $::env(HANDOFF_REVISION) : "acq_engine"}]
set constraints [dict create func [list flow/acq_engine.func.sdc] shift [list flow/acq_engine.shift.sdc]]
if {$revision eq "acq_engine_eco"} {
    source eco/settings.tcl
    dict lappend constraints func $func_sdc
}
set handoff_dir build/handoff/$revision
file mkdir $handoff_dir
set step [expr {[info exists ::env(HANDOFF_STEP)] ? $::env(HANDOFF_STEP) : "views"}]

# a reader never sees a half-written file
proc publish {path text} {
    set stream [open $path.part w]
    puts -nonewline $stream $text
    close $stream
    file rename -force $path.part $path
}

# layout, netlist and parasitics
if {$step eq "views"} {
    # every constraint file is written again by the steps of each corner, so none from an
    # earlier naming is left behind for a reader to take
    foreach path [glob -nocomplain $handoff_dir/*.sdc] {
        file delete $path
    }
    read_db $build_dir/final.odb
    write_abstract_lef $handoff_dir/acq_engine.lef.part
    write_verilog -remove_cells $fill_cells $handoff_dir/acq_engine.v.part
    file copy -force $build_dir/final.gds $handoff_dir/acq_engine.gds.part
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $handoff_dir/acq_engine_typ.spef.part
    foreach {name factor} {slow 1.12 fast 0.88} {
        exec python3 flow/scale_spef.py $factor $handoff_dir/acq_engine_typ.spef.part $handoff_dir/acq_engine_$name.spef.part
    }
    foreach name {acq_engine.lef acq_engine.v acq_engine.gds acq_engine_typ.spef acq_engine_slow.spef acq_engine_fast.spef} {
        file rename -force $handoff_dir/$name.part $handoff_dir/$name
    }
    exit
}

# one corner a session, as sign-off times each corner; with several loaded, the fast view
# takes the slow clock-to-output
set corner $::env(HANDOFF_CORNER)
set suffix [dict get $cell_corners $corner]
read_liberty $platform_dir/lib/sg13g2_stdcell_$suffix.lib
foreach macro $sram_cells {
    read_liberty $pdk_ref/sg13g2_sram/lib/${macro}_[dict get $sram_corners $corner].lib
}
read_db $build_dir/final.odb
read_spef $handoff_dir/acq_engine_$corner.spef

# constraints of one mode and corner, with the reference pins that the flow's budgets choose
# on this layout at this corner
if {$step in [dict keys $constraints]} {
    set ::clock_tree_built 1
    read_sdc [lindex [dict get $constraints $step] end]

    set text ""
    foreach path [dict get $constraints $step] {
        set source [open $path]
        set lines [split [string trimright [read $source] "\n"] "\n"]
        close $source
        foreach line $lines {
            if {[regexp {^source .*acq_engine\.func\.sdc} $line]} continue
            if {[regexp {^source \S*signoff/sdc\.tcl$} $line]} {
                # the helper propagated the clocks when it measured them
                append text "# register clock pins nearest the mean arrival at the $corner corner, trees built\n"
                append text "set_propagated_clock \[all_clocks\]\n"
                continue
            }
            if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
                set words [set ::$name]
                if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 2] ne "-reference_pin"} {
                    error "$path: $name is '$words', with no reference pin; the clock tree must be built"
                }
                set pin [get_full_name [lindex $words 3]]
                puts "reference pin of $clock in $step mode at the $corner corner: $pin"
                append text "set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]\n"
                continue
            }
            append text "$line\n"
        }
    }
    foreach line [split $text "\n"] {
        if {[regexp {at_mean_arrival|mean_clock_arrival|clock_tree_built|^\s*source\s|/opt/|/work/|PDK_ROOT|FLOW_HOME|::env} $line]} {
            error "the $step constraints still depend on this machine: $line"
        }
    }
    publish $handoff_dir/acq_engine.${step}_$corner.sdc $text
    exit
}

if {$step ne "timing"} {
    error "HANDOFF_STEP is views, timing or one of [dict keys $constraints], not $step"
}

# the timing view is written without the ports' driving cell, which would count in every arc
set source [open $handoff_dir/acq_engine.func_$corner.sdc]
set text ""
foreach line [split [string trimright [read $source] "\n"] "\n"] {
    if {![string match "set_driving_cell*" $line]} { append text "$line\n" }
}
close $source
publish $handoff_dir/view_$corner.sdc $text
read_sdc $handoff_dir/view_$corner.sdc
write_timing_model -library_name acq_engine_$corner $handoff_dir/acq_engine_$suffix.lib.part
file rename -force $handoff_dir/acq_engine_$suffix.lib.part $handoff_dir/acq_engine_$suffix.lib
