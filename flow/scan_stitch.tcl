source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/global_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock port of a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match *slgcp* $cell] || [string match *lgcp* $cell]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    error "no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# scan flops by clock
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set port [clock_port [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    dict lappend flops $port [list $inst $x $y]
}
foreach {clock count} $scan_chains {
    if {![dict exists $flops $clock]} { error "no scan flops on $clock" }
}
foreach clock [dict keys $flops] {
    if {![dict exists $scan_chains $clock]} { error "scan flops on unknown clock $clock" }
}

# order along rows of 40 um, turning at each end, and cut into chains of equal length
proc serpentine {entries band} {
    set keyed {}
    foreach entry $entries {
        lassign $entry inst x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    # stable sorts: by row, then along the row
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# the cell that the port cell stage put at a scan port's pin
proc port_cell {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} { error "[$bterm getName] has no port cell" }
    return [[lindex [$net getITerms] 0] getInst]
}

# removes buffers and ties left without loads
proc sweep {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
        }
        if {$driver eq "" || $loads > 0} return
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $cell] && ![string match sg13g2_tie* $cell]} return
        set input [$inst findITerm A]
        set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}

set band [expr {40 * $dbu}]
set chain 0
set report {}
foreach {clock count} $scan_chains {
    set ordered [serpentine [dict get $flops $clock] $band]
    set total [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$total * $part / $count}]
        set last [expr {$total * ($part + 1) / $count - 1}]
        set members [lrange $ordered $first $last]

        # a chain must not end on a synchronizer's first stage
        set end [expr {[llength $members] - 1}]
        while {$end > 0 && [string match $synchronizer_first_stage [[lindex $members $end] getName]]} {
            incr end -1
        }
        if {$end < [llength $members] - 1} {
            set tail [lindex $members $end]
            set members [lreplace $members $end $end]
            lappend members $tail
        }

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "no scan ports for chain $chain" }
        set net [[[port_cell $scan_in] findITerm X] getNet]
        foreach inst $members {
            set data [$inst findITerm SCD]
            $data disconnect
            $data connect $net
            set net [net_of [$inst findITerm Q] "[$inst getName]_scan"]
        }
        set cell [port_cell $scan_out]
        set input [$cell findITerm A]
        set tied [$input getNet]
        $cell setDoNotTouch 0
        $input disconnect
        sweep $tied
        $input connect $net
        $cell setDoNotTouch 1

        lappend report [format "%d %s %d %s %s" $chain $clock [llength $members] \
            [[lindex $members 0] getName] [[lindex $members end] getName]]
        incr chain
    }
}

set file [open $build_dir/scan_chains.txt w]
puts $file "chain clock length first last"
puts $file [join $report \n]
close $file
puts [join $report \n]

write_db $build_dir/scan_stitch.odb
