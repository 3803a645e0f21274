# the loads of a clock net that sit beyond a macro from its driver, where neither L-shaped path
# stays off the macros, so that the router takes the net round the macro column
proc macro_crossed {owner vertical fixed from to} {
    set low [expr {min($from, $to)}]
    set high [expr {max($from, $to)}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || $inst eq $owner} continue
        set box [$inst getBBox]
        if {$vertical} {
            if {$fixed > [$box xMin] && $fixed < [$box xMax] && [$box yMin] < $high && [$box yMax] > $low} { return $inst }
        } elseif {$fixed > [$box yMin] && $fixed < [$box yMax] && [$box xMin] < $high && [$box xMax] > $low} {
            return $inst
        }
    }
    return ""
}

proc clock_loads_beyond_macros {nets {reach 0.0}} {
    set found {}
    foreach net $nets {
        set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
        if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} continue
        lassign [$driver getLocation] px py
        set far {}
        set blocking ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set owner [$iterm getInst]
            lassign [$iterm getAvgXY] - x y
            set first [macro_crossed $owner 1 $px $py $y]
            if {$first eq ""} { set first [macro_crossed $owner 0 $y $px $x] }
            set second [macro_crossed $owner 0 $py $px $x]
            if {$second eq ""} { set second [macro_crossed $owner 1 $x $py $y] }
            if {$first ne "" && $second ne "" && abs($x - $px) + abs($y - $py) > $reach} {
                lappend far [list $iterm $x $y]
                set blocking $second
            }
        }
        if {[llength $far]} { lappend found [list $net $driver $far $blocking] }
    }
    return $found
}

# those loads move behind a repeater at the side of the blocking macro, halfway between the
# driver and the loads
proc insert_clock_repeaters {nets {reach 0.0}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_16]
    set gap [expr {5 * [$block getDbUnitsPerMicron]}]
    set count 0
    set index [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] clkbuf_repeater_*]]
    foreach entry [clock_loads_beyond_macros $nets $reach] {
        lassign $entry net driver far blocking
        lassign [$driver getLocation] px py
        set box [$blocking getBBox]
        set sum_x 0.0
        set sum_y 0.0
        foreach load $far {
            set sum_x [expr {$sum_x + [lindex $load 1]}]
            set sum_y [expr {$sum_y + [lindex $load 2]}]
        }
        set x [expr {$sum_x / [llength $far]}]
        set y [expr {$sum_y / [llength $far]}]
        if {abs([$box xMax] - $px) + abs([$box xMax] - $x) <= abs([$box xMin] - $px) + abs([$box xMin] - $x)} {
            set side [expr {[$box xMax] + $gap}]
        } else {
            set side [expr {[$box xMin] - $gap}]
        }
        set repeater [odb::dbInst_create $block $master "clkbuf_repeater_$index"]
        set output [odb::dbNet_create $block "clknet_repeater_$index"]
        incr index
        $output setSigType CLOCK
        foreach load $far {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $output
        }
        [$repeater findITerm A] connect $net
        [$repeater findITerm X] connect $output
        $repeater setLocation [expr {round($side)}] [expr {round(($py + $y) / 2)}]
        $repeater setPlacementStatus PLACED
        puts [format "clock net %s: %d loads beyond %s behind %s at (%.1f, %.1f)" [$net getName] \
            [llength $far] [$blocking getName] [$repeater getName] [expr {$side / 1000.0}] [expr {($py + $y) / 2000.0}]]
        incr count
    }
    return $count
}

