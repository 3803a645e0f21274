source flow/settings.tcl
set picture_def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build_dir/placed.def"}]
set picture_png [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "$build_dir/placed.png"}]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $picture_def

# supply wires would hide the cells
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    }
}
set picture_width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
# names, supply pins and fill would hide the cells and wires too
set display {}
foreach control {Misc/Instances/Names Misc/Scale\ bar Layers/TopMetal1 Shape\ Types/Pins Instances/Physical/Fill\ cell} {
    lappend display -display_option [list $control false]
}
save_image -width $picture_width {*}$display [file normalize $picture_png]
