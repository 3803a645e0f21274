# spare cell clusters on a square grid over the rows, each cluster two rows high, fixed, with its
# inputs on tie cells of its own and its outputs left open; they are placed once the clock tree
# stands, and their legalization moves only logic cells, never a register or a cell of a tree

# free spans of each row as {y {left right} ...}, with what is fixed so far, blockages and the
# keep-outs taken out
proc spare_row_spans {keepouts} {
    set block [ord::get_db_block]
    set rows [$block getRows]
    set row_height [[[lindex $rows 0] getSite] getHeight]
    set row_low [lindex [lsort -integer [lmap row $rows { [$row getBBox] yMin }]] 0]
    set taken $keepouts
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    # each box into the rows that it covers
    set cuts [dict create]
    foreach cut $taken {
        lassign $cut left low right high
        set first [expr {max(0, ($low - $row_low) / $row_height)}]
        set last [expr {($high - $row_low + $row_height - 1) / $row_height - 1}]
        for {set index $first} {$index <= $last} {incr index} {
            dict lappend cuts $index [list $left $right]
        }
    }
    set spans [dict create]
    foreach row $rows {
        set box [$row getBBox]
        set index [expr {([$box yMin] - $row_low) / $row_height}]
        set free {}
        set from [$box xMin]
        set row_cuts [expr {[dict exists $cuts $index] ? [dict get $cuts $index] : {}}]
        foreach cut [lsort -integer -index 0 $row_cuts] {
            lassign $cut left right
            if {$left > $from} { lappend free [list $from [expr {min($left, [$box xMax])}]] }
            set from [expr {max($from, $right)}]
        }
        if {$from < [$box xMax]} { lappend free [list $from [$box xMax]] }
        dict lappend spans [$box yMin] {*}[lmap span $free { expr {[lindex $span 1] > [lindex $span 0] ? $span : [continue]} }]
    }
    return $spans
}

# spans of both rows that one cluster of this width can take, as {left right}
proc spare_common_spans {lower upper} {
    set common {}
    foreach a $lower {
        foreach b $upper {
            set left [expr {max([lindex $a 0], [lindex $b 0])}]
            set right [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$right > $left} { lappend common [list $left $right] }
        }
    }
    return $common
}

# clusters at every grid point, or at the points named as {x y} in database units, each within
# reach (um) of its point, by default half a pitch; returns the points left without room
proc place_spare_clusters {{only {}} {reach_um ""}} {
    global spare_pitch spare_cluster spare_tie spare_tie_fanout decap_north_keepout
    if {![info exists ::spare_next_cluster]} { set ::spare_next_cluster 0 }
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rows [$block getRows]
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set row_height [[[lindex $rows 0] getSite] getHeight]

    # the cluster's gates, then enough ties for their inputs
    set gates {}
    set inputs 0
    foreach {name count} $spare_cluster {
        set master [$db findMaster $name]
        if {$master eq "NULL"} { error "no spare cell $name" }
        for {set i 0} {$i < $count} {incr i} { lappend gates $master }
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr inputs $count }
        }
    }
    set tie_master [$db findMaster $spare_tie]
    set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]

    # two rows of about equal width, each tie in the row of the gates it feeds
    set cells {}
    for {set t 0} {$t < $ties} {incr t} { lappend cells $tie_master }
    set cells [concat $cells $gates]
    set total 0
    foreach master $cells { incr total [$master getWidth] }
    set split_rows [list {} {}]
    set width 0
    foreach master $gates {
        set row [expr {$width * 2 < $total - $ties * [$tie_master getWidth] ? 0 : 1}]
        lset split_rows $row [concat [lindex $split_rows $row] [list $master]]
        incr width [$master getWidth]
    }
    set half [expr {$ties / 2}]
    for {set t 0} {$t < $ties} {incr t} {
        set row [expr {$t < $ties - $half ? 0 : 1}]
        lset split_rows $row [concat [list $tie_master] [lindex $split_rows $row]]
    }
    set widths {}
    foreach row_cells $split_rows {
        set sum 0
        foreach master $row_cells { incr sum [$master getWidth] }
        lappend widths $sum
    }
    set cluster_width [expr {max([lindex $widths 0], [lindex $widths 1])}]

    # no cluster in the top rows under the late change's north pins
    lassign $decap_north_keepout keep_left keep_right keep_depth
    set die [$block getDieArea]
    set keepouts [list [list [expr {round($keep_left * $dbu)}] [expr {[$die yMax] - round($keep_depth * $dbu)}] \
        [expr {round($keep_right * $dbu)}] [$die yMax]]]
    set spans [spare_row_spans $keepouts]
    set row_ys [lsort -integer [dict keys $spans]]
    set core_left [lindex [lsort -integer [lmap row $rows { [$row getBBox] xMin }]] 0]
    set core_right [lindex [lsort -integer [lmap row $rows { [$row getBBox] xMax }]] end]
    set core_low [lindex $row_ys 0]
    set core_high [expr {[lindex $row_ys end] + $row_height}]
    set pitch [expr {round($spare_pitch * $dbu)}]
    set reach [expr {$reach_um eq "" ? $pitch / 2 : round($reach_um * $dbu)}]

    # each grid point takes the free place nearest it within half a pitch, or no cluster
    set placed 0
    set dropped {}
    set taken {}
    for {set gy [expr {$core_low + $pitch / 2}]} {$gy < $core_high} {incr gy $pitch} {
        for {set gx [expr {$core_left + $pitch / 2}]} {$gx < $core_right} {incr gx $pitch} {
            if {[llength $only] && [list $gx $gy] ni $only} continue
            set best {}
            set best_distance [expr {2 * $reach + 1}]
            foreach y $row_ys {
                set upper [expr {$y + $row_height}]
                if {abs($upper - $gy) > $reach || ![dict exists $spans $upper]} continue
                foreach span [spare_common_spans [dict get $spans $y] [dict get $spans $upper]] {
                    lassign $span left right
                    set ideal [expr {$gx - $cluster_width / 2}]
                    set x [expr {min(max($ideal, $left), $right - $cluster_width)}]
                    set x [expr {$core_left + (($x - $core_left + $site_width - 1) / $site_width) * $site_width}]
                    if {$x < $left || $x + $cluster_width > $right} continue
                    set clear 1
                    foreach box $taken {
                        lassign $box bl bb br bt
                        if {$x < $br && $bl < $x + $cluster_width && $y < $bt && $bb < $y + 2 * $row_height} { set clear 0 }
                    }
                    if {!$clear} continue
                    set dx [expr {abs($x + $cluster_width / 2 - $gx)}]
                    set dy [expr {abs($upper - $gy)}]
                    if {$dx > $reach || $dy > $reach} continue
                    if {$dx + $dy < $best_distance} {
                        set best [list $x $y]
                        set best_distance [expr {$dx + $dy}]
                    }
                }
            }
            if {$best eq ""} {
                lappend dropped [list $gx $gy]
                continue
            }
            lassign $best x y
            lappend taken [list $x $y [expr {$x + $cluster_width}] [expr {$y + 2 * $row_height}]]
            place_spare_cluster $::spare_next_cluster $split_rows $x $y
            incr ::spare_next_cluster
            incr placed
        }
    }
    puts [format "spare clusters: %d, grid points without room: %d, cells a cluster: %d gates and %d ties for %d inputs" \
        $placed [llength $dropped] [llength $gates] $ties $inputs]
    return $dropped
}

proc place_spare_cluster {cluster split_rows x y} {
    global spare_tie_fanout
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set orients [dict create]
    foreach row [$block getRows] {
        dict set orients [[$row getBBox] yMin] [$row getOrient]
    }
    set gate 0
    set tie 0
    set tie_nets {}
    set gate_insts {}
    set cluster_insts {}
    foreach row_cells $split_rows offset {0 1} {
        set row_y [expr {$y + $offset * $row_height}]
        set left $x
        foreach master $row_cells {
            if {[$master getType] eq "CORE_TIELOW" || [string match *tie* [$master getName]]} {
                set name "spare_${cluster}_tie_$tie"
                set inst [odb::dbInst_create $block $master $name]
                # a net may not share its name with an instance in the netlist
                set net [odb::dbNet_create $block ${name}_net]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} { $iterm connect $net }
                }
                lappend tie_nets $net
                incr tie
            } else {
                set inst [odb::dbInst_create $block $master "spare_${cluster}_$gate"]
                lappend gate_insts $inst
                incr gate
            }
            $inst setOrient [dict get $orients $row_y]
            $inst setLocation $left $row_y
            $inst setPlacementStatus FIRM
            lappend cluster_insts $inst
            incr left [$master getWidth]
        }
    }

    # inputs in order, eight on each tie net
    set count 0
    foreach inst $gate_insts {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm connect [lindex $tie_nets [expr {$count / $spare_tie_fanout}]]
            incr count
        }
    }

    # kept from every repair
    foreach inst $cluster_insts { $inst setDoNotTouch 1 }
    foreach net $tie_nets { $net setDoNotTouch 1 }
}

# cells of the clock networks: everything between a clock's source port and the registers
proc spare_clock_cells {} {
    set block [ord::get_db_block]
    set cells [dict create]
    set frontier {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend frontier [$bterm getNet] }
        }
    }
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [dict exists $cells [$inst getName]]} continue
                if {[$master isSequential] && ![string match *lgcp* [$master getName]]} continue
                dict set cells [$inst getName] $inst
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend next [$other getNet] }
                }
            }
        }
        set frontier $next
    }
    return [dict values $cells]
}

# the clusters once the tree is built. The trees' cells are locked while the legalizer makes
# room, and so are the registers, except around the grid points that find no room near them
# without moving a register: those take the nearest room within half a pitch, as before the tree
proc place_spares_beside_tree {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clock_cells [spare_clock_cells]
    set registers [lmap inst [$block getInsts] { expr {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] ? $inst : [continue]} }]
    set held {}
    foreach inst [concat $clock_cells $registers] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        lassign [$inst getLocation] x y
        lappend held [list $inst $x $y]
        $inst setPlacementStatus LOCKED
    }
    set dropped [place_spare_clusters {} $::spare_free_reach]
    foreach inst $registers {
        if {[$inst getPlacementStatus] eq "LOCKED" && [lsearch -exact $clock_cells $inst] < 0} { $inst setPlacementStatus PLACED }
    }
    place_spare_clusters $dropped
    detailed_placement
    set moved_clock 0
    set moved_registers 0
    set farthest 0.0
    foreach entry $held {
        lassign $entry inst x y
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] nx ny
        if {$nx == $x && $ny == $y} continue
        if {[lsearch -exact $clock_cells $inst] >= 0} { incr moved_clock; continue }
        incr moved_registers
        set farthest [expr {max($farthest, (abs($nx - $x) + abs($ny - $y)) / double($dbu))}]
    }
    puts [format "spare clusters: %d; cells of the clock trees moved: %d; registers moved: %d, at most %.1f um" \
        $::spare_next_cluster $moved_clock $moved_registers $farthest]
    if {$moved_clock} { error "$moved_clock cells of the clock trees moved while the spare clusters were legalized" }
}

# a cluster that found no room at its grid point may leave a register just beyond the spare
# reach; such a register moves toward its nearest cluster by whole sites and rows, and the
# legalizer makes room for it
proc spare_reach_misses {reach} {
    set block [ord::get_db_block]
    set boxes [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(.+?)_(?:tie_)?\d+$} [$inst getName] -> cluster]} continue
        set box [$inst getBBox]
        set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $boxes $cluster]} {
            lassign [dict get $boxes $cluster] left bottom right top
            set outline [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
                [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
        }
        dict set boxes $cluster $outline
    }
    set centres [lmap {cluster outline} $boxes {
        lassign $outline left bottom right top
        list [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]
    }]
    if {![llength $centres]} { error "no spare cluster placed" }
    set misses {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![string match sg13g2_*df* [$master getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set nearest {}
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {![llength $nearest] || $distance < [lindex $nearest 0]} { set nearest [list $distance $cx $cy] }
        }
        if {[lindex $nearest 0] > $reach} { lappend misses [list $inst {*}$nearest $x $y] }
    }
    return $misses
}

proc pull_registers_to_spares {reach_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set site [[lindex [$block getRows] 0] getSite]
    set misses [spare_reach_misses [expr {$reach_um * $dbu}]]
    if {![llength $misses]} { return 0 }
    set target [expr {($reach_um - 1.0) * $dbu}]
    foreach miss $misses {
        lassign $miss inst distance cx cy x y
        set excess [expr {$distance - $target}]
        set step_x [expr {min(abs($cx - $x), $excess)}]
        set step_x [expr {int(ceil($step_x / [$site getWidth])) * [$site getWidth]}]
        set step_y [expr {max(0.0, $excess - $step_x)}]
        set step_y [expr {int(ceil($step_y / [$site getHeight])) * [$site getHeight]}]
        lassign [$inst getLocation] left bottom
        set left [expr {$cx > $x ? $left + $step_x : $left - $step_x}]
        set bottom [expr {$cy > $y ? $bottom + $step_y : $bottom - $step_y}]
        $inst setLocation $left $bottom
        puts [format "register %s moved %.2f um toward its spare cluster, %.1f um away" [$inst getName] \
            [expr {($step_x + $step_y) / double($dbu)}] [expr {$distance / $dbu}]]
    }
    detailed_placement
    set left [llength [spare_reach_misses [expr {$reach_um * $dbu}]]]
    if {$left} { error "$left registers stay beyond $reach_um um of a spare cluster" }
    return [llength $misses]
}
