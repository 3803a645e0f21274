# spare cell clusters on a square grid over the rows, each cluster two rows high, fixed, with its
# inputs on tie cells of its own and its outputs left open

# free spans of each row as {y {left right} ...}, with what is fixed so far taken out
proc spare_row_spans {keepouts} {
    set block [ord::get_db_block]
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
    set spans [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set free [list [list [$box xMin] [$box xMax]]]
        foreach cut $taken {
            lassign $cut left low right high
            if {$high <= [$box yMin] || $low >= [$box yMax]} continue
            set next {}
            foreach span $free {
                lassign $span from to
                if {$right <= $from || $left >= $to} {
                    lappend next $span
                    continue
                }
                if {$left > $from} { lappend next [list $from $left] }
                if {$right < $to} { lappend next [list $right $to] }
            }
            set free $next
        }
        dict lappend spans [$box yMin] {*}$free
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

proc place_spare_clusters {} {
    global spare_pitch spare_cluster spare_tie spare_tie_fanout decap_north_keepout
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
    set reach [expr {$pitch / 2}]

    # each grid point takes the free place nearest it within half a pitch, or no cluster
    set cluster 0
    set dropped 0
    set taken {}
    for {set gy [expr {$core_low + $pitch / 2}]} {$gy < $core_high} {incr gy $pitch} {
        for {set gx [expr {$core_left + $pitch / 2}]} {$gx < $core_right} {incr gx $pitch} {
            set best {}
            set best_distance [expr {2 * $reach + 1}]
            foreach y $row_ys {
                set upper [expr {$y + $row_height}]
                if {abs($upper - $gy) > $reach || ![dict exists $spans $upper]} continue
                foreach span [spare_common_spans [dict get $spans $y] [dict get $spans $upper]] {
                    lassign $span left right
                    set ideal [expr {$gx - $cluster_width / 2}]
                    set x [expr {min(max($ideal, $left), $right - $cluster_width)}]
                    set x [expr {$left + (($x - $left + $site_width - 1) / $site_width) * $site_width}]
                    if {$x + $cluster_width > $right} continue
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
                incr dropped
                continue
            }
            lassign $best x y
            lappend taken [list $x $y [expr {$x + $cluster_width}] [expr {$y + 2 * $row_height}]]
            place_spare_cluster $cluster $split_rows $x $y
            incr cluster
        }
    }
    puts [format "spare clusters: %d, grid points without room: %d, cells a cluster: %d gates and %d ties for %d inputs" \
        $cluster $dropped [llength $gates] $ties $inputs]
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
