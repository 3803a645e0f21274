# hold cells in front of the memory inputs: counted, and any that the repair left outside
# its memory's pin channel is moved into it before legalization
proc memory_channel {inst} {
    global pin_channel
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    set depth [expr {round($pin_channel * $dbu)}]
    if {[$inst getOrient] eq "MX"} {
        return [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
    }
    return [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
}

proc is_hold_cell {inst} {
    global hold_cells
    set cell [[$inst getMaster] getName]
    expr {$cell in $hold_cells || [string match hold* [$inst getName]]}
}

# returns {driven_pins cells moved}
proc memory_hold_cells {move} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    # moved cells go well inside, since the ends of a channel fill first
    set inset_x [expr {round(10.0 * $dbu)}]
    set inset_y [expr {round(1.0 * $dbu)}]
    set driven 0
    set seen {}
    set moved 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lassign [memory_channel $inst] left low right high
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
            set chain 0
            while {1} {
                set driver ""
                foreach candidate [$net getITerms] {
                    if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
                }
                if {$driver eq "" || ![is_hold_cell $driver]} break
                incr chain
                if {![dict exists $seen [$driver getName]]} {
                    dict set seen [$driver getName] 1
                    lassign [$driver getLocation] x y
                    set width [[$driver getMaster] getWidth]
                    set height [[$driver getMaster] getHeight]
                    if {$x < $left || $x + $width > $right || $y < $low || $y + $height > $high} {
                        incr moved
                        if {!$move} {
                            puts [format "outside its channel: %s at %.2f %.2f, channel %.2f %.2f %.2f %.2f" [$driver getName] \
                                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($left) / $dbu}] \
                                [expr {double($low) / $dbu}] [expr {double($right) / $dbu}] [expr {double($high) / $dbu}]]
                        }
                        if {$move} {
                            set x [expr {min(max($x, $left + $inset_x), $right - $width - $inset_x)}]
                            set y [expr {min(max($y, $low + $inset_y), $high - $height - $inset_y)}]
                            $driver setLocation $x $y
                            $driver setPlacementStatus PLACED
                        }
                    }
                }
                set net [[lindex [lmap pin [$driver getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }] 0] getNet]
            }
            if {$chain} { incr driven }
        }
    }
    list $driven [dict size $seen] $moved
}
