source flow/settings.tcl
source flow/stage_settings.tcl

proc option {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set routed_db [option CHECK_DB $build_dir/final.odb]
set start_def [option CHECK_START_DEF $build_dir/floorplan.def]
set corners [option CHECK_CORNERS [dict keys $cell_corners]]
# clk's sinks, arrivals and limits, shared with the kit Liberty timing
source scripts/clock_tree_figures.tcl
set limits [clock_tree_limits]
set start_utilization [option CHECK_START_UTILIZATION 52.0]
# a revision's settings add its own pin sides
set revision_settings [option CHECK_SETTINGS ""]
if {$revision_settings ne ""} { source $revision_settings }
set utilization_tolerance 1.0
set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

# the libraries of each corner, which must all be there
define_corners {*}$corners
foreach corner $corners {
    if {![dict exists $cell_corners $corner]} { error "no libraries for corner $corner" }
    read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
    foreach macro $sram_cells {
        read_liberty -corner $corner $pdk_ref/sg13g2_sram/lib/${macro}_[dict get $sram_corners $corner].lib
    }
}
read_db $routed_db
set ::clock_tree_built 1
read_sdc [option FLOW_SDC flow/acq_engine.func.sdc]
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $extraction_rules
set spef [option CHECK_SPEF $build_dir/check_clock_tree.spef]
write_spef $spef
read_corner_parasitics $spef $corners

# sinks of clk: registers, also behind the clock gates, and the memory clock pins
set block [ord::get_db_block]
lassign [clock_tree_sinks] registers memory_pins problems
foreach problem $problems { fail $problem }
puts [format "clk sinks: %d registers, %d memory clock pins" [llength $registers] [llength $memory_pins]]

puts [format "%-6s %10s %10s %10s %10s %12s %12s" corner registers earliest latest skew memory_early memory_late]
foreach corner $corners {
    set figures [clock_tree_figures $registers $memory_pins $corner]
    puts [format "%-6s %10.3f %10.3f %10.3f %10.3f %12.3f %12.3f" $corner {*}[lmap name {mean earliest latest skew memory_first memory_last} {
        dict get $figures $name
    }]]
    foreach failure [clock_tree_failures $corner $figures $limits] { fail $failure }
    dict set means $corner [dict get $figures mean]
}

# each memory clock pin against the registers' mean
foreach pin $memory_pins {
    puts [format "memory clock %s %s" $pin [join [lmap corner $corners {
        format "%s %+.3f" $corner [expr {[clock_tree_arrival $pin $corner] - [dict get $means $corner]}]
    }] ", "]]
}

# utilization over the core area, macros inside it: at the start the synthesized cells and the
# macros of the floorplan; at the end every instance of the routed design but fill, spare and
# decoupling cells included (the specification's utilization leaves the decoupling cells out)
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "no cell $name in the libraries" }
    expr {double([$master getWidth]) * [$master getHeight]}
}
set area 0.0
set stream [open $start_def]
set inside 0
set components 0
while {[gets $stream line] >= 0} {
    if {[regexp {^COMPONENTS} $line]} { set inside 1; continue }
    if {[regexp {^END COMPONENTS} $line]} break
    if {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
        set area [expr {$area + [master_area $master]}]
        incr components
    }
}
close $stream
if {$components == 0} { error "no components in $start_def" }
set start [expr {100.0 * $area / $core_area}]
set area 0.0
set placed 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    set area [expr {$area + [master_area [[$inst getMaster] getName]]}]
    incr placed
}
set final [expr {100.0 * $area / $core_area}]
puts [format "utilization over the core: starting %.1f%% (%d synthesized cells and macros), final %.1f%% (%d cells, decoupling cells and macros, no fill)" $start $components $final $placed]
if {abs($start - $start_utilization) > $utilization_tolerance} {
    fail [format "starting utilization %.1f%% is not %.1f%%" $start $start_utilization]
}

# pin sides of the routed design
set die [$block getDieArea]
proc side {bterm die} {
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set expected $pin_sides
set counts {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set found [side $bterm $die]
    dict incr counts $found
    set wanted ""
    foreach {pattern edge} $expected {
        if {[string match $pattern $name]} { set wanted $edge; break }
    }
    if {$wanted eq ""} { fail "port $name has no planned edge" } elseif {$found ne $wanted} { fail "port $name on the $found edge, not $wanted" }
}
puts "pins by edge: $counts"
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
    if {[string match cm_* [$bterm getName]] && [side $bterm $die] eq "east" && [$die yMax] - [[$bterm getBBox] yMin] > $cm_reach * $dbu} {
        fail "[$bterm getName] is over $cm_reach um from the north-east corner"
    }
}

if {[llength $failures]} {
    puts "clock tree check: [llength $failures] failures"
    exit 1
}
puts "clock tree check: passed"
