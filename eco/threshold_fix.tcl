source flow/settings.tcl
set start_dir $::env(FIX_START)
set build_dir $::env(FIX_BUILD)
file mkdir $build_dir
read_db $start_dir/final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the detector's result path before the change, on the start's own parasitics
source flow/stage_settings.tcl
source flow/corners.tcl
set func_sdc $::env(FIX_SDC)
source $wire_rc
source flow/timing_after_tree.tcl
file copy -force $start_dir/final.spef $build_dir/start.spef
read_corner_parasitics $build_dir/start.spef
source eco/threshold_paths.tcl
threshold_paths before

# the detector's enable logic, found from the register back
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "net [$net getName] has no driver"
}
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return [$iterm getNet]
}
set register [$block findInst {u_detector.detected_q$_DFFE_PP_}]
if {$register eq "NULL"} { error "no register u_detector.detected_q" }
set hold_gate [driver_of [pin_net $register D]]
set result_gate [driver_of [pin_net $hold_gate B1]]
if {[[$hold_gate getMaster] getName] ne "sg13g2_o21ai_1" || [[$result_gate getMaster] getName] ne "sg13g2_nand3_1"} {
    error "detected_q's next state is not the released o21ai and nand3"
}
set threshold_net {}
for {set bit 0} {$bit < 22} {incr bit} {
    set net [$block findNet "u_detector.threshold_q\[$bit\]"]
    if {$net eq "NULL"} { error "no net u_detector.threshold_q\[$bit\]" }
    lappend threshold_net $net
}

# the comparator's result is the nand3 input whose driver, past any buffers, reads bit 21 itself
# or one gate back; repair puts buffers on long nets, so the released net may be a buffer's output
proc logic_driver_of {net} {
    set driver [driver_of $net]
    while {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        set driver [driver_of [pin_net $driver A]]
    }
    return $driver
}
set compare_pins {}
foreach pin {A B C} {
    set driver [logic_driver_of [pin_net $result_gate $pin]]
    set reads 0
    foreach iterm [$driver getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[$iterm getNet] eq [lindex $threshold_net 21]} { set reads 1; continue }
        set inner [driver_of [$iterm getNet]]
        foreach inner_iterm [$inner getITerms] {
            if {[$inner_iterm getNet] eq [lindex $threshold_net 21] && [$inner_iterm isInputSignal]} { set reads 1 }
        }
    }
    if {$reads} { lappend compare_pins $pin }
}
if {[llength $compare_pins] != 1} { error "[llength $compare_pins] comparator inputs on [$result_gate getName]" }
set compare_pin [lindex $compare_pins 0]
set compare_net [pin_net $result_gate $compare_pin]
puts "enable logic: [$hold_gate getName] and [$result_gate getName], comparator [$compare_net getName] on pin $compare_pin"

# the comparator's sign gate is the nand2b that reads ratio_q[21] inverted and threshold_q[21], so
# its output is low exactly when the threshold is negative and the ratio is not
set ratio_sign_net [$block findNet "u_detector.ratio_q\[21\]"]
if {$ratio_sign_net eq "NULL"} { error "no net u_detector.ratio_q\[21\]" }
set sign_net ""
foreach iterm [[lindex $threshold_net 21] getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_nand2b_* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "B"} continue
    if {[pin_net $inst A_N] eq $ratio_sign_net} { set sign_net [pin_net $inst Y] }
}
# where the synthesis folded that gate into the comparator, an inverter of threshold_q[21] serves
# as well: the qualifier's inverter then gives the bit itself, and the nor2 after it is low unless
# both sign bits are low, as with the sign gate
if {$sign_net eq ""} {
    foreach iterm [[lindex $threshold_net 21] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_inv_* [[$inst getMaster] getName]] && [$iterm isInputSignal]} { set sign_net [pin_net $inst Y] }
    }
}
# with neither, the nor2 reads threshold_q[21] itself and no inverter is used
if {$sign_net eq ""} { set sign_net [lindex $threshold_net 21] }
puts "threshold sign from [$sign_net getName], the output of [[driver_of $sign_net] getName] ([[[driver_of $sign_net] getMaster] getName])"

# an inverted bit is the output of an inverter whose input is that bit
proc inverted_bit {bit} {
    foreach iterm [[lindex $::threshold_net $bit] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} { return [pin_net $inst Y] }
    }
    error "no inverter of threshold_q\[$bit\]"
}

# the net that feeds a gate input of the qualifier
proc source_net {source} {
    switch -glob $source {
        bit:* { return [lindex $::threshold_net [string range $source 4 end]] }
        inverted:* { return [inverted_bit [string range $source 9 end]] }
        compare { return $::compare_net }
        sign { return $::sign_net }
        ratio_sign { return $::ratio_sign_net }
        fix:* { return [dict get $::fix_net [string range $source 4 end]] }
    }
    error "unknown input $source"
}

# the threshold qualifier on spare gates: one of bits 0 to 20 of threshold_q high and the sign bits
# of threshold_q and ratio_q low let the comparator's result through to the detector's enable logic.
# Dropping a ratio with its sign bit set loses no detection, since such a ratio is below every
# threshold that is not negative. A bit whose net climbs above Metal3 is taken from the comparator's
# own inverter of it, and the threshold's sign from the comparator's sign gate where it has one, so
# that every net that gains a pin keeps to Metal3 and below. The gates are laid out from the bits
# that this layout needs inverted: four inverted bits go into a nand4, seventeen others into nor
# gates; unused inputs of the nor gates stay on their tie-low nets.
proc above_metal3 {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set shapes [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layer [expr {$via eq "NULL" ? [[$shape getVia] getTopLayer] : [$via getTopLayer]}]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > 3} { return 1 }
    }
    return 0
}
proc inverter_of {bit} {
    foreach iterm [[lindex $::threshold_net $bit] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_inv_* [[$inst getMaster] getName]] && [$iterm isInputSignal]} { return $inst }
    }
    return ""
}
set inverted_bits {}
set direct_bits {}
for {set bit 0} {$bit < 21} {incr bit} {
    if {[above_metal3 [lindex $threshold_net $bit]]} {
        if {[inverter_of $bit] eq ""} { error "threshold_q\[$bit\] climbs above Metal3 and has no inverter" }
        lappend inverted_bits $bit
    } else {
        lappend direct_bits $bit
    }
}
if {[llength $inverted_bits] > 4} { error "[llength $inverted_bits] bits climb above Metal3, more than the nand4 takes" }
# the nor gates take seventeen bits, so with fewer than four inverted bits the highest direct bits
# that have an inverter on Metal3 and below join them
for {set index [expr {[llength $direct_bits] - 1}]} {[llength $inverted_bits] < 4 && $index >= 0} {incr index -1} {
    set bit [lindex $direct_bits $index]
    set inverter [inverter_of $bit]
    if {$inverter eq "" || [above_metal3 [[$inverter findITerm Y] getNet]]} continue
    lappend inverted_bits $bit
    set direct_bits [lreplace $direct_bits $index $index]
}
if {[llength $direct_bits] > 17} { error "[llength $direct_bits] direct bits, more than the nor gates take" }
set inverted_bits [lsort -integer $inverted_bits]
puts "threshold bits from their inverters: $inverted_bits; read directly: $direct_bits"
proc bit_inputs {pins first count} {
    set inputs {}
    foreach pin $pins bit [lrange $::direct_bits $first [expr {$first + $count - 1}]] {
        if {$bit ne ""} { lappend inputs $pin bit:$bit }
    }
    return $inputs
}
set nand_inputs {}
foreach pin {A B C D} index {0 1 2 3} {
    lappend nand_inputs $pin inverted:[lindex $inverted_bits [expr {min($index, [llength $inverted_bits] - 1)}]]
}
set top_inputs {}
foreach {pins bit} [list {A1 A2} [lindex $direct_bits 15] {B1 B2} [lindex $direct_bits 16]] {
    if {$bit ne ""} { foreach pin $pins { lappend top_inputs $pin bit:$bit } }
}
# each group's result leaves its cluster through the cluster's buf_4: a nand3_1 driving the next
# cluster's o21ai across about 290 um broke the 0.75 ns transition limit
set fix_gates [list \
    upper  set_inverted  sg13g2_nand4_1  Y $nand_inputs \
    upper  zero_upper    sg13g2_nor4_2   Y [bit_inputs {A B C D} 0 4] \
    upper  zero_middle   sg13g2_nor3_2   Y [bit_inputs {A B C} 4 3] \
    upper  zero_inverted sg13g2_nor2_2   Y [concat {A fix:set_inverted} [bit_inputs {B} 7 1]] \
    upper  set_upper     sg13g2_nand3_1  Y {A fix:zero_upper B fix:zero_middle C fix:zero_inverted} \
    upper  drive_upper   sg13g2_buf_4    X {A fix:set_upper} \
    lower  zero_lower    sg13g2_nor4_2   Y [bit_inputs {A B C D} 8 4] \
    lower  zero_high     sg13g2_nor3_2   Y [bit_inputs {A B C} 12 3] \
    lower  zero_top      sg13g2_a22oi_1  Y $top_inputs \
    lower  set_lower     sg13g2_nand3_1  Y {A fix:zero_lower B fix:zero_high C fix:zero_top} \
    lower  drive_lower   sg13g2_buf_4    X {A fix:set_lower} \
]
if {$sign_net eq [lindex $threshold_net 21]} {
    lappend fix_gates result positive sg13g2_nor2_2 Y {A ratio_sign B sign}
} else {
    lappend fix_gates result sign_set sg13g2_inv_2 Y {A sign} result positive sg13g2_nor2_2 Y {A ratio_sign B fix:sign_set}
}
lappend fix_gates \
    result blocked   sg13g2_o21ai_1 Y {A1 fix:drive_upper A2 fix:drive_lower B1 fix:positive} \
    result qualified sg13g2_mux2_2  X {A0 compare S fix:blocked}
foreach {group gate master output inputs} $fix_gates { puts "fix gate $group $gate $master $inputs" }

# spare gates are free while every input is on a tie net of its cluster and the output is open
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { return 0 }
        } elseif {$net eq "NULL" || ![string match spare_*_tie_*_net [$net getName]]} {
            return 0
        }
    }
    return 1
}
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set clusters [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_\d+$} [$inst getName] -> cluster]} continue
    if {[spare_free $inst]} { dict lappend clusters $cluster $inst }
}

# each group of gates takes the nearest cluster that has a free spare of each kind it needs, to
# the middle of the cells that the group joins; groups feed forward, so a later group counts the
# clusters chosen before it
proc middle {points} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    return [list $x $y]
}
set location [dict create]
set spare_of [dict create]
set gate_rows {}
set groups {}
foreach {group gate master output inputs} $fix_gates {
    if {$group ni $groups} { lappend groups $group }
}
foreach group $groups {
    set points {}
    set masters {}
    foreach {gate_group gate master output inputs} $fix_gates {
        if {$gate_group ne $group} continue
        lappend masters $master
        foreach {pin source} $inputs {
            if {[string match fix:* $source]} {
                set from [string range $source 4 end]
                if {[dict exists $location $from]} { lappend points [dict get $location $from] }
                continue
            }
            lappend points [center [driver_of [source_net $source]]]
            if {$source eq "compare"} { lappend points [center $result_gate] }
        }
    }
    lassign [middle $points] x y
    set best ""
    dict for {cluster insts} $clusters {
        set free $insts
        set chosen {}
        foreach master $masters {
            set index [lsearch -exact [lmap inst $free { [$inst getMaster] getName }] $master]
            if {$index < 0} { set chosen {}; break }
            lappend chosen [lindex $free $index]
            set free [lreplace $free $index $index]
        }
        if {![llength $chosen]} continue
        lassign [middle [lmap inst $chosen { center $inst }]] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $cluster
            set best_chosen $chosen
            set best_free $free
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no cluster has free spares for group $group" }
    dict set clusters $best $best_free
    foreach {gate_group gate master output inputs} $fix_gates {
        if {$gate_group ne $group} continue
        set inst [lindex $best_chosen 0]
        set best_chosen [lrange $best_chosen 1 end]
        dict set spare_of $gate $inst
        dict set location $gate [center $inst]
        lassign [center $inst] sx sy
        lappend gate_rows [format "%-7s %-13s %-14s %-15s %8.2f %8.2f %7.1f" $group $gate [$inst getName] $master \
            [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}] [expr {double(abs($sx - $x) + abs($sy - $y)) / $dbu}]]
    }
}

# nets that change are routed again whole, on Metal1 to Metal3; kept beside a net's own wiring, the
# new wiring left cut shorts and spacing faults that the router could not clear, so a net with
# wiring above Metal3 must not gain a pin, or Via3 and Metal4 would change
set reroute [dict create]
set fix_net [dict create]
foreach {group gate master output inputs} $fix_gates {
    set net [odb::dbNet_create $block "threshold_fix_$gate"]
    dict set fix_net $gate $net
    dict set reroute [$net getName] 1
}
foreach {group gate master output inputs} $fix_gates {
    set inst [dict get $spare_of $gate]
    $inst setDoNotTouch 0
    foreach {pin source} $inputs {
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        dict set reroute [$tie getName] 1
        $iterm disconnect
        set net [source_net $source]
        if {[above_metal3 $net]} { error "net [$net getName] climbs above Metal3 and would gain a pin of [$inst getName]" }
        dict set reroute [$net getName] 1
        $iterm connect $net
    }
    [$inst findITerm $output] connect [dict get $fix_net $gate]
    $inst setDoNotTouch 1
}

# a wire that runs over a rewired spare pin on Metal1 or Metal2 leaves that pin no access, so its
# net is routed again too, unless it carries a clock or climbs above Metal3
set rewired_pins {}
foreach {group gate master output inputs} $fix_gates {
    foreach {pin source} $inputs { lappend rewired_pins [[dict get $spare_of $gate] findITerm $pin] }
}
set neighbours 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $reroute [$net getName]]} continue
    set net_box [$wire getBBox]
    set near {}
    foreach iterm $rewired_pins {
        set pin_box [$iterm getBBox]
        if {[$net_box xMin] <= [$pin_box xMax] && [$pin_box xMin] <= [$net_box xMax] &&
            [$net_box yMin] <= [$pin_box yMax] && [$pin_box yMin] <= [$net_box yMax]} { lappend near $pin_box }
    }
    if {![llength $near]} continue
    set shapes [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $shapes begin $wire
    set over 0
    while {!$over && [$shapes next $shape]} {
        if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] > 2} continue
        foreach pin_box $near {
            if {[$shape xMin] < [$pin_box xMax] && [$pin_box xMin] < [$shape xMax] &&
                [$shape yMin] < [$pin_box yMax] && [$pin_box yMin] < [$shape yMax]} { set over 1 }
        }
    }
    if {!$over} continue
    set clock 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {$clock || [$net getSigType] eq "CLOCK"} {
        puts "net [$net getName] runs over a rewired spare pin and is a clock net; it is held"
        continue
    }
    if {[above_metal3 $net]} {
        puts "net [$net getName] runs over a rewired spare pin and climbs above Metal3; it is held"
        continue
    }
    dict set reroute [$net getName] 1
    incr neighbours
}
puts "nets over rewired spare pins, routed again: $neighbours"

# the qualified result takes the comparator's place at the nand3
set iterm [$result_gate findITerm $compare_pin]
$iterm disconnect
$iterm connect [dict get $fix_net qualified]
dict set reroute [$compare_net getName] 1
foreach name [dict keys $reroute] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    foreach swire [$net getSWires] { error "net $name has special wiring" }
}

# the layout with the change's connections, and what the routing session needs
write_def $build_dir/patched.def
set file [open $build_dir/fix_nets.txt w]
foreach name [lsort [dict keys $reroute]] { puts $file "reroute $name" }
close $file
set file [open $build_dir/fix_gates.txt w]
puts $file [format "%-7s %-13s %-14s %-15s %8s %8s %7s" group gate spare kind x_um y_um away_um]
foreach row $gate_rows { puts $file $row }
close $file
puts "fix gates: [llength $gate_rows], nets routed again: [dict size $reroute], none with wiring above Metal3"
foreach row $gate_rows { puts $row }
