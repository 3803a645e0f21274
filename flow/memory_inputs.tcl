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

# a moved cell goes to whole rows and sites inside the channel, since the legalizer snaps a cell
# to the nearest row and a channel edge falls inside one
proc channel_spot {x y width height left low right high inset inset_rows} {
    set row [lindex [[ord::get_db_block] getRows] 0]
    set row_y [lindex [$row getOrigin] 1]
    set row_x [lindex [$row getOrigin] 0]
    set row_height [[$row getSite] getHeight]
    set site_width [[$row getSite] getWidth]
    set first [expr {int(ceil(double($low - $row_y) / $row_height)) + $inset_rows}]
    set last [expr {int(floor(double($high - $height - $row_y) / $row_height)) - $inset_rows}]
    set wanted [expr {int(round(double($y - $row_y) / $row_height))}]
    set y [expr {$row_y + min(max($wanted, $first), $last) * $row_height}]
    set x [expr {min(max($x, $left + $inset), $right - $width - $inset)}]
    set x [expr {$row_x + int(round(double($x - $row_x) / $site_width)) * $site_width}]
    list $x $y
}

# returns {driven_pins cells moved}; moved cells go well inside, since the ends of a channel
# fill first
proc memory_hold_cells {move {inset_um 10.0} {inset_rows 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inset [expr {round($inset_um * $dbu)}]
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
                            lassign [channel_spot $x $y $width $height $left $low $right $high $inset $inset_rows] x y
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

# move, legalize and look again: the legalizer takes a cell to the nearest free site, which
# beside a crowded stretch of channel lies outside it, so each round goes further in
proc place_memory_hold_cells {} {
    set total 0
    foreach inset_um {10.0 40.0 120.0} inset_rows {0 2 5} {
        lassign [memory_hold_cells 1 $inset_um $inset_rows] pins cells moved
        incr total $moved
        detailed_placement
        lassign [memory_hold_cells 0] pins cells outside
        if {$outside == 0} break
    }
    puts "memory inputs with hold cells: $pins, cells: $cells, moved into their channel: $total, outside: $outside"
    list $pins $cells $outside
}
