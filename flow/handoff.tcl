source flow/settings.tcl
source flow/stage_settings.tcl

# base, or the late-change revision with its own layout and port budgets
set revision [expr {[info exists ::env(HANDOFF_REVISION)] ? $::env(HANDOFF_REVISION) : "acq_engine"}]
set constraints [list flow/acq_engine.func.sdc]
if {$revision eq "acq_engine_eco"} {
    source eco/settings.tcl
    lappend constraints $func_sdc
}
set handoff_dir build/handoff/$revision
file mkdir $handoff_dir
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : ""}]

# one corner a session, since with several loaded the fast view takes the slow clock-to-output
if {$corner ne ""} {
    set suffix [dict get $cell_corners $corner]
    read_liberty $platform_dir/lib/sg13g2_stdcell_$suffix.lib
    foreach macro $sram_cells {
        read_liberty $pdk_ref/sg13g2_sram/lib/${macro}_[dict get $sram_corners $corner].lib
    }
}
read_db $build_dir/final.odb

# the functional constraints in one file: the base's, then the revision's own lines
proc write_constraints {constraints target_path keep_driver} {
    set target [open $target_path w]
    foreach path $constraints {
        set source [open $path]
        foreach line [split [read $source] "\n"] {
            if {[string match "source *acq_engine.func.sdc*" $line]} continue
            if {!$keep_driver && [string match "set_driving_cell*" $line]} continue
            puts $target $line
        }
        close $source
    }
    close $target
}

if {$corner eq ""} {
    write_abstract_lef $handoff_dir/acq_engine.lef
    write_verilog -remove_cells $fill_cells $handoff_dir/acq_engine.v
    file copy -force $build_dir/final.gds $handoff_dir/acq_engine.gds
    write_constraints $constraints $handoff_dir/acq_engine.func.sdc 1
    file copy -force flow/acq_engine.shift.sdc $handoff_dir/acq_engine.shift.sdc
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $handoff_dir/acq_engine_typ.spef
    foreach {name factor} {slow 1.12 fast 0.88} {
        exec python3 flow/scale_spef.py $factor $handoff_dir/acq_engine_typ.spef $handoff_dir/acq_engine_$name.spef
    }
    exit
}

# the timing view is written without the ports' driving cell, which would count in every arc
write_constraints $constraints $handoff_dir/view_$corner.sdc 0
set ::clock_tree_built 1
read_sdc $handoff_dir/view_$corner.sdc
read_spef $handoff_dir/acq_engine_$corner.spef
write_timing_model -library_name acq_engine_$corner $handoff_dir/acq_engine_$suffix.lib
