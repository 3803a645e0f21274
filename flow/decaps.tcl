# decoupling cells in the free sites of every row, fixed before detailed routing; each free span
# gives them the same share of its sites from its west end, so that every region keeps the rest
# free for the repair after routing

# free spans of each row in sites, as {x y orient sites} with x and y of the span's west end
proc decap_free_spans {keepouts} {
    set block [ord::get_db_block]
    set taken $keepouts
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # what lies on each row, by the row's lower edge
    set rows [$block getRows]
    set row_height [[[lindex $rows 0] getSite] getHeight]
    set on_row [dict create]
    foreach box $taken {
        lassign $box left low right high
        for {set y [expr {$low - ($low % $row_height)}]} {$y < $high} {incr y $row_height} {
            dict lappend on_row $y [list $left $right]
        }
    }
    set spans {}
    foreach row $rows {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set y [$box yMin]
        set cuts [expr {[dict exists $on_row $y] ? [lsort -integer -index 0 [dict get $on_row $y]] : {}}]
        set from [$box xMin]
        foreach cut [concat $cuts [list [list [$box xMax] [$box xMax]]]] {
            lassign $cut left right
            set left [expr {min($left, [$box xMax])}]
            if {$left > $from} {
                set first [expr {[$box xMin] + (($from - [$box xMin] + $site - 1) / $site) * $site}]
                set count [expr {($left - $first) / $site}]
                if {$count > 0} { lappend spans [list $first $y [$row getOrient] $count] }
            }
            set from [expr {max($from, $right)}]
        }
    }
    return $spans
}

# cells for a share of a span: the widest first, as many as fit
proc decap_fit {sites widths} {
    set counts {}
    foreach width $widths {
        lappend counts [expr {$sites / $width}]
        set sites [expr {$sites % $width}]
    }
    return $counts
}

proc insert_decaps {keepouts} {
    global decap_cells decap_capacitance decap_target decap_max_share
    set db [ord::get_db]
    set block [ord::get_db_block]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set masters {}
    set widths {}
    set capacitances {}
    foreach name $decap_cells {
        set master [$db findMaster $name]
        if {$master eq "NULL"} { error "no decoupling cell $name" }
        lappend masters $master
        lappend widths [expr {[$master getWidth] / $site}]
        lappend capacitances [dict get $decap_capacitance $name]
    }
    set spans [decap_free_spans $keepouts]

    # the least share of every span that reaches the target, within the greatest share allowed
    set low 0.0
    set high $decap_max_share
    for {set step 0} {$step < 20} {incr step} {
        set share [expr {($low + $high) / 2}]
        set total 0.0
        foreach span $spans {
            set counts [decap_fit [expr {int([lindex $span 3] * $share)}] $widths]
            foreach count $counts capacitance $capacitances { set total [expr {$total + $count * $capacitance}] }
        }
        if {$total >= $decap_target * 1000.0} { set high $share } else { set low $share }
    }
    set share $high

    set placed [dict create]
    set total 0.0
    set free_sites 0
    set decap_sites 0
    set index 0
    foreach span $spans {
        lassign $span x y orient sites
        incr free_sites $sites
        foreach master $masters width $widths count [decap_fit [expr {int($sites * $share)}] $widths] capacitance $capacitances {
            for {set i 0} {$i < $count} {incr i} {
                set inst [odb::dbInst_create $block $master "decap_$index"]
                incr index
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                incr x [$master getWidth]
                incr decap_sites $width
                dict incr placed [$master getName]
                set total [expr {$total + $capacitance}]
            }
        }
    }
    puts [format "decoupling cells: %s, %.0f pF against a target of %.0f pF, share of each free span %.3f, %d of %d free sites (%.1f%%)" \
        $placed [expr {$total / 1000.0}] $decap_target $share $decap_sites $free_sites [expr {100.0 * $decap_sites / $free_sites}]]
    if {$total < $decap_target * 1000.0} { error "the decoupling cells reach [format %.0f [expr {$total / 1000.0}]] pF, short of $decap_target pF" }
}

# spare clusters' outlines and the rows under the late change's north pins
proc decap_keepouts {} {
    global decap_north_keepout
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clusters [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
        set box [$inst getBBox]
        if {[dict exists $clusters $cluster]} {
            lassign [dict get $clusters $cluster] left low right high
            dict set clusters $cluster [list [expr {min($left, [$box xMin])}] [expr {min($low, [$box yMin])}] \
                [expr {max($right, [$box xMax])}] [expr {max($high, [$box yMax])}]]
        } else {
            dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set keepouts [dict values $clusters]
    lassign $decap_north_keepout left right depth
    set die [$block getDieArea]
    lappend keepouts [list [expr {round($left * $dbu)}] [expr {[$die yMax] - round($depth * $dbu)}] \
        [expr {round($right * $dbu)}] [$die yMax]]
    puts "decoupling keep-outs: [dict size $clusters] spare clusters and the north pin rows"
    return $keepouts
}
