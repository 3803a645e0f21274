# the clk tree of a database at the clock-tree stage: cells by level and size, wire, and the path
# to the latest register with each cell's distance to the nearest spare cluster
source flow/settings.tcl
source flow/stage_settings.tcl

proc option {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set stage_db [option STAGE_DB $build_dir/cts.odb]
set report_path [option STAGE_REPORT build/clock_tree_stage/tree.txt]
set corner [option STAGE_CORNER slow]

if {![dict exists $cell_corners $corner]} { error "no libraries for corner $corner" }
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach macro $sram_cells {
    read_liberty $pdk_ref/sg13g2_sram/lib/${macro}_[dict get $sram_corners $corner].lib
}
read_db $stage_db
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lines [list "database $stage_db" "corner $corner, placement estimate"]

# spare clusters: the bounding box of each cluster's cells, spare_C_N and spare_C_tie_N
set clusters [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    if {[dict exists $clusters $cluster]} {
        lassign [dict get $clusters $cluster] x0 y0 x1 y1
        dict set clusters $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
lappend lines "spare clusters [dict size $clusters]"

# distance (um) from a cell's box to the nearest cluster's box, 0 when they touch
proc spare_distance {inst} {
    global clusters dbu
    if {![dict size $clusters]} { return "-" }
    set box [$inst getBBox]
    set best ""
    dict for {cluster bounds} $clusters {
        lassign $bounds x0 y0 x1 y1
        set dx [expr {max(0, max($x0 - [$box xMax], [$box xMin] - $x1))}]
        set dy [expr {max(0, max($y0 - [$box yMax], [$box yMin] - $y1))}]
        set d [expr {($dx + $dy) / double($dbu)}]
        if {$best eq "" || $d < $best} { set best $d }
    }
    return [format %.1f $best]
}

proc net_hpwl {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} { lappend xs $x; lappend ys $y }
    }
    if {[llength $xs] < 2} { return 0 }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# the tree of clk from its port: buffers, inverters and clock gates by level, and the wire
set root_net [[$block findBTerm clk] getNet]
set level_of [dict create]
set parent_of [dict create]
set by_level [dict create]
set by_master [dict create]
set wire 0
set nets 0
set tree_nets [dict create]
set frontier [list [list $root_net 0 ""]]
set sinks 0
while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
        lassign $entry net level driver
        set wire [expr {$wire + [net_hpwl $net]}]
        dict set tree_nets [$net getName] 1
        incr nets
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set output ""
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set output [$other getNet] }
            }
            set passes [expr {![[$inst getMaster] isBlock] && (![[$inst getMaster] isSequential] || [regexp {lgcp} $master])}]
            if {$passes && $output ne ""} {
                dict set level_of [$inst getName] [expr {$level + 1}]
                dict set parent_of [$inst getName] $driver
                dict incr by_level [expr {$level + 1}]
                dict incr by_master $master
                lappend next [list $output [expr {$level + 1}] [$inst getName]]
            } else {
                incr sinks
                # the timer names the pin without the database's escapes
                dict set parent_of [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"] $driver
            }
        }
    }
    set frontier $next
}
lappend lines [format "clk tree cells %d, nets %d, sink pins %d, wire %.0f um (half perimeter of each net)" \
    [dict size $level_of] $nets $sinks [expr {$wire / double($dbu)}]]
foreach level [lsort -integer [dict keys $by_level]] {
    lappend lines "level $level cells [dict get $by_level $level]"
}
foreach master [lsort [dict keys $by_master]] {
    lappend lines "master $master [dict get $by_master $master]"
}
set distances {}
foreach name [dict keys $level_of] {
    set d [spare_distance [$block findInst $name]]
    if {$d ne "-"} { lappend distances $d }
}
if {[llength $distances]} {
    set near [llength [lmap d $distances { expr {$d < 5.0 ? $d : [continue]} }]]
    lappend lines "tree cells within 5 um of a spare cluster $near of [llength $distances]"
}

# the latest register clock pin of clk and its path back to the port
proc late_arrival {pin} {
    set text [with_output_to_variable report {report_arrival -digits 4 [get_pins $pin]}]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
        error "no arrival of clk at $pin: $report"
    }
    return $late
}
set latest ""
set latest_time ""
set times {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set time [late_arrival [get_full_name $pin]]
    lappend times $time
    if {$latest_time eq "" || $time > $latest_time} {
        set latest_time $time
        set latest [get_full_name $pin]
    }
}
lappend lines [format "register clock pins %d, arrival %.4f to %.4f ns" [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
lappend lines [format "latest %s %.4f ns" $latest $latest_time]
set chain {}
set key [string map {\\ {}} $latest]
if {![dict exists $parent_of $key]} { error "$latest is not a sink of the clk tree" }
set cell [dict get $parent_of $key]
while {$cell ne ""} {
    lappend chain $cell
    set cell [dict get $parent_of $cell]
}
foreach name [lreverse $chain] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    # the input on the tree, not a clock gate's enable
    set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
        [dict exists $tree_nets [[$iterm getNet] getName]] ? $iterm : [continue]} }] 0]
    set pin "$name/[[$input getMTerm] getName]"
    set text [with_output_to_variable report {report_arrival -digits 4 [get_pins $pin]}]
    regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late
    lappend lines [format "path level %d %s %s at (%.1f, %.1f) arrival %s ns, spare cluster %s um" \
        [dict get $level_of $name] $name [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        $late [spare_distance $inst]]
}

file mkdir [file dirname $report_path]
set stream [open $report_path w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
