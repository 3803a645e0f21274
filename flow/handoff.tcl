source flow/settings.tcl
source flow/stage_settings.tcl

set handoff_dir build/handoff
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

if {$corner eq ""} {
    write_abstract_lef $handoff_dir/acq_engine.lef
    write_verilog -remove_cells $fill_cells $handoff_dir/acq_engine.v
    file copy -force $build_dir/final.gds $handoff_dir/acq_engine.gds
    file copy -force flow/acq_engine.func.sdc $handoff_dir/acq_engine.func.sdc
    file copy -force flow/acq_engine.shift.sdc $handoff_dir/acq_engine.shift.sdc
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $handoff_dir/acq_engine_typ.spef
    foreach {name factor} {slow 1.12 fast 0.88} {
        exec python3 flow/scale_spef.py $factor $handoff_dir/acq_engine_typ.spef $handoff_dir/acq_engine_$name.spef
    }
    exit
}

# the timing view is written without the ports' driving cell, which would count in every arc
set source [open flow/acq_engine.func.sdc]
set target [open $handoff_dir/view_$corner.sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell*" $line]} { puts $target $line }
}
close $source
close $target

set ::clock_tree_built 1
read_sdc $handoff_dir/view_$corner.sdc
read_spef $handoff_dir/acq_engine_$corner.spef
write_timing_model -library_name acq_engine_$corner $handoff_dir/acq_engine_$suffix.lib
