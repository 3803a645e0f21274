# free row sites nearest a port's pin, for cells placed ahead of the placer and kept fixed

proc pin_sites_init {} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        lappend rows [list $x $y [$row getSiteCount] [$row getSpacing] [$row getOrient] [[$row getSite] getHeight]]
    }
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo eq "NULL"} {
            lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lappend taken [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [dict create rows $rows taken $taken]
}

# distance from a point to a box, along the axes
proc pin_sites_distance {x y left low right high} {
    expr {max(0, $left - $x, $x - $right) + max(0, $low - $y, $y - $high)}
}

# places the cell on the free sites nearest the pin, and returns the distance in um
proc pin_sites_place {sites_var cell bterm} {
    upvar $sites_var sites
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set width [[$cell getMaster] getWidth]
    set height [[$cell getMaster] getHeight]

    # only what lies within the search window can be in the way
    set reach [expr {round(100.0 * $dbu)}]
    set near {}
    foreach box [dict get $sites taken] {
        lassign $box left low right high
        if {$right < $x - $reach || $left > $x + $reach || $high < $y - $reach || $low > $y + $reach} continue
        lappend near $box
    }

    set best {}
    set best_distance $reach
    set ranked {}
    foreach row [dict get $sites rows] {
        lassign $row row_x row_y count spacing
        lappend ranked [list [pin_sites_distance $x $y $x $row_y $x [expr {$row_y + $height}]] $row]
    }
    foreach entry [lsort -integer -index 0 $ranked] {
        lassign $entry row_distance row
        if {$row_distance >= $best_distance} break
        lassign $row row_x row_y count spacing orient
        set last [expr {$count - $width / $spacing}]
        set ideal [expr {min($last, max(0, ($x - $width / 2 - $row_x) / $spacing))}]
        foreach step {1 -1} {
            for {set site $ideal} {$site >= 0 && $site <= $last} {incr site $step} {
                set left [expr {$row_x + $site * $spacing}]
                set right [expr {$left + $width}]
                set distance [pin_sites_distance $x $y $left $row_y $right [expr {$row_y + $height}]]
                if {$distance >= $best_distance} break
                set free 1
                foreach box $near {
                    lassign $box box_left box_low box_right box_high
                    if {$left < $box_right && $box_left < $right && $row_y < $box_high && $box_low < $row_y + $height} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set best [list $left $row_y $orient]
                    set best_distance $distance
                    break
                }
            }
        }
    }
    if {$best eq ""} { error "no free site within 100 um of the pin of [$bterm getName]" }

    lassign $best left low orient
    $cell setOrient $orient
    $cell setLocation $left $low
    dict lappend sites taken [list $left $low [expr {$left + $width}] [expr {$low + $height}]]
    return [expr {double($best_distance) / $dbu}]
}
