source flow/settings.tcl
source flow/stage_settings.tcl

# the revision's own layout and port budgets; HANDOFF_BUILD names a copy of its layout folder
source flow/revisions.tcl
set revision [expr {[info exists ::env(HANDOFF_REVISION)] ? $::env(HANDOFF_REVISION) : "acq_engine"}]
set signoff_layout [revision_setting $revision build]/final.def
set build_dir [expr {[info exists ::env(HANDOFF_BUILD)] ? $::env(HANDOFF_BUILD) : [revision_setting $revision build]}]
set log_dir [expr {[info exists ::env(HANDOFF_LOGS)] ? $::env(HANDOFF_LOGS) : "build/handoff_logs"}]
set constraints [dict create func [revision_setting $revision func] shift [revision_setting $revision shift]]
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
    read_db $build_dir/final.odb

    # parasitics as sign-off extracted them, from a finished run on this layout, whose
    # names must be this database's
    file mkdir $log_dir
    set names_path $log_dir/handoff_${revision}_names.tsv
    set names [open $names_path.part w]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        puts $names "net\t[$net getName]\t[expr {[$net getWire] ne "NULL"}]"
        foreach pin [$net getITerms] {
            puts $names "pin\t[$net getName]\t[[$pin getInst] getName]\t[[$pin getMTerm] getName]"
        }
        foreach port [$net getBTerms] {
            puts $names "port\t[$net getName]\t[$port getName]"
        }
    }
    close $names
    set signoff_dir $::env(HANDOFF_SIGNOFF)
    exec python3 scripts/signoff_parasitics.py --run $signoff_dir --revision $revision --layout $build_dir/final.def \
        --layout-name $signoff_layout --names $names_path.part >@ stdout
    file rename -force $names_path.part $names_path

    # every constraint file is written again by the steps of each corner, so none from an
    # earlier naming is left behind for a reader to take
    foreach path [glob -nocomplain $handoff_dir/*.sdc] {
        file delete $path
    }
    write_abstract_lef $handoff_dir/acq_engine.lef.part
    write_verilog -remove_cells $fill_cells $handoff_dir/acq_engine.v.part
    file copy -force $build_dir/final.gds $handoff_dir/acq_engine.gds.part
    foreach corner {slow typ fast} {
        file copy -force $signoff_dir/parasitics/[dict get $cell_corners $corner].spef $handoff_dir/acq_engine_$corner.spef.part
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
set libraries [list $platform_dir/lib/sg13g2_stdcell_$suffix.lib]
foreach macro $sram_cells {
    lappend libraries $pdk_ref/sg13g2_sram/lib/${macro}_[dict get $sram_corners $corner].lib
}

# the timing view, in OpenROAD's timer, which sign-off runs and which cannot read the routed
# database: the hand-off's own netlist and parasitics, the kit's LEF and the corner's Liberty
if {$step eq "timing"} {
    foreach path [list $pdk_ref/sg13g2_stdcell/lef/sg13g2_tech.lef $pdk_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef] {
        read_lef $path
    }
    foreach macro $sram_cells {
        read_lef $pdk_ref/sg13g2_sram/lef/$macro.lef
    }
    foreach path $libraries {
        read_liberty $path
    }
    read_verilog $handoff_dir/acq_engine.v
    link_design acq_engine
    read_spef $handoff_dir/acq_engine_$corner.spef

    # the timing view is written without the ports' driving cell, which would count in every arc
    set source [open $handoff_dir/acq_engine.func_$corner.sdc]
    set text ""
    foreach line [split [string trimright [read $source] "\n"] "\n"] {
        if {![string match "set_driving_cell*" $line]} { append text "$line\n" }
    }
    close $source
    publish $handoff_dir/view_$corner.sdc $text
    read_sdc $handoff_dir/view_$corner.sdc

    # the block's area is its outline in the hand-off's abstract
    set source [open $handoff_dir/acq_engine.lef]
    set lef [read $source]
    close $source
    if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $lef -> width height]} {
        error "$handoff_dir/acq_engine.lef: no SIZE"
    }
    source flow/timing_view.tcl
    timing_view::write $handoff_dir/acq_engine_$suffix.lib.part acq_engine_$corner $libraries [expr {$width * $height}]
    file rename -force $handoff_dir/acq_engine_$suffix.lib.part $handoff_dir/acq_engine_$suffix.lib
    exit
}

foreach path $libraries {
    read_liberty $path
}
read_db $build_dir/final.odb

# a constraint file's lines with the file that it sources from its own folder written out in
# place; lines ahead of that source that set nothing, as in the late change's file, follow the
# sourced text instead, where they have always stood in the hand-off
proc constraint_lines {path} {
    set stream [open $path]
    set lines [split [string trimright [read $stream] "\n"] "\n"]
    close $stream
    set index [lsearch -regexp $lines {^source \[file join \[file dirname \[info script\]\] [\w.]+\]$}]
    if {$index < 0} { return $lines }

    regexp {([\w.]+)\]$} [lindex $lines $index] -> name
    set inner [constraint_lines [file join [file dirname $path] $name]]
    set before [lrange $lines 0 [expr {$index - 1}]]
    set after [lrange $lines [expr {$index + 1}] end]
    if {[llength [lsearch -all -not -regexp $before {^\s*(#.*)?$}]]} {
        return [concat $before $inner $after]
    }
    return [concat $inner $before $after]
}

# constraints of one mode and corner, with the reference pins that sign-off chose in its run of
# this layout, mode and corner; the registers nearest the mean arrival are near ties, within
# 0.19 ps, and this timer and sign-off's pick different ones, while the hand-off must be timed
# as it was signed off
if {$step in [dict keys $constraints]} {
    source flow/signoff_pins.tcl
    set signoff_sdc $::env(HANDOFF_SIGNOFF)/timing/$step/$suffix/effective.sdc
    set signoff_pins [signoff_reference_pins $signoff_sdc]

    set text ""
    foreach line [constraint_lines [dict get $constraints $step]] {
        if {[regexp {^source \S*signoff/sdc\.tcl$} $line]} {
            # the helper propagated the clocks when it measured them
            append text "# register clock pins nearest the mean arrival at the $corner corner, as sign-off chose them\n"
            append text "set_propagated_clock \[all_clocks\]\n"
            continue
        }
        if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
            if {![dict exists $signoff_pins $clock]} {
                error "$signoff_sdc: no reference pin of $clock"
            }
            set pin [dict get $signoff_pins $clock]
            set found [get_pins -quiet $pin]
            if {[llength $found] != 1 || [get_full_name $found] ne $pin} {
                error "$signoff_sdc: the reference pin $pin of $clock is not in $build_dir/final.odb"
            }
            puts "reference pin of $clock in $step mode at the $corner corner: $pin"
            append text "set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]\n"
            continue
        }
        append text "$line\n"
    }
    foreach line [split $text "\n"] {
        if {[regexp {at_mean_arrival|mean_clock_arrival|clock_tree_built|info script|^\s*source\s|/opt/|/work/|PDK_ROOT|FLOW_HOME|::env} $line]} {
            error "the $step constraints still depend on this machine: $line"
        }
    }
    publish $handoff_dir/acq_engine.${step}_$corner.sdc $text
    exit
}

error "HANDOFF_STEP is views, timing or one of [dict keys $constraints], not $step"
