source flow/settings.tcl

set output $::env(MOVE_OUTPUT)
read_liberty $cell_lib
read_db $::env(MOVE_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# first buffer by name on the net of the clk port
set candidates {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    set inst [$iterm getInst]
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell ne "" && [get_property $cell is_buffer]} { lappend candidates [$inst getName] }
}
if {![llength $candidates]} { error "no buffer on the net of clk" }
set inst [$block findInst [lindex [lsort $candidates] 0]]

# 4 um along its row, wires left as they are; the root buffers are fixed beside their pins
set offset 4.0
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + round($offset * $dbu)}] $y
puts [format "moved %s (%s) by %.1f um from (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    $offset [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

write_db $output
set stream [open [file rootname $output].name w]
puts $stream [$inst getName]
close $stream
