source flow/settings.tcl
source flow/stage_settings.tcl
read_db $build_dir/final.odb

# the chip's horizontal TopMetal2 straps over the block, one of each supply every chip_strap_pitch,
# the two supplies half a pitch apart; their phase against the block is the chip's, taken here
# with the first VDD strap a quarter pitch above the die's lower edge
set chip_strap_pitch 100.0
set chip_strap_first {VDD 25.0 VSS 75.0}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]

set points {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "no supply net $net_name" }
    set sources {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_layer} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set bottom [expr {double([$box yMin]) / $dbu}]
            set top [expr {double([$box yMax]) / $dbu}]
            for {set y [dict get $chip_strap_first $net_name]} {$y < $die_height} {set y [expr {$y + $chip_strap_pitch}]} {
                if {$y > $bottom && $y < $top} {
                    lappend sources [format {["%s", %.3f, %.3f]} $supply_layer $x $y]
                }
            }
        }
    }
    if {![llength $sources]} { error "no $supply_layer strap of $net_name meets a chip strap" }
    puts "$net_name: [llength $sources] feed points"
    dict set points $net_name $sources
}

set file [open $build_dir/power_sources.toml w]
puts $file "\[power\]"
foreach net_name {VDD VSS} {
    puts $file "sources.$net_name = \["
    puts $file "    [join [dict get $points $net_name] ",\n    "],"
    puts $file "\]"
}
close $file
