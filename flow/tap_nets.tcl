source flow/settings.tcl
read_db $build_dir/eco.odb
set block [ord::get_db_block]
set tap_dir $build_dir/tap
file mkdir $tap_dir

# the threshold change taps these nets on Metal3 and below, and must not change Via3 or any layer
# above it, so each of them that the router took above Metal3 is routed again on Metal1 to Metal3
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
proc output_nets {net} {
    set nets {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
    }
    return $nets
}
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

# threshold bits and the ratio's sign, the gates that read them directly, and the detector's
# enable logic, whose nand3 takes the comparator's result
set candidates {}
for {set bit 0} {$bit < 22} {incr bit} {
    set net [$block findNet "u_detector.threshold_q\[$bit\]"]
    if {$net eq "NULL"} { error "no net u_detector.threshold_q\[$bit\]" }
    lappend candidates $net
    if {$bit == 21} { lappend candidates {*}[output_nets $net] }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
            lappend candidates [pin_net $inst Y]
        }
    }
}
set ratio_sign [$block findNet "u_detector.ratio_q\[21\]"]
if {$ratio_sign eq "NULL"} { error "no net u_detector.ratio_q\[21\]" }
lappend candidates $ratio_sign {*}[output_nets $ratio_sign]
set register [$block findInst {u_detector.detected_q$_DFFE_PP_}]
if {$register eq "NULL"} { error "no register u_detector.detected_q" }
set hold_gate [driver_of [pin_net $register D]]
set result_gate [driver_of [pin_net $hold_gate B1]]
foreach pin {A B C} {
    lappend candidates [pin_net $result_gate $pin]
}

set reroute {}
foreach net [lsort -unique $candidates] {
    if {[$net getSigType] eq "CLOCK" || [$net isSpecial]} continue
    if {[above_metal3 $net]} { lappend reroute [$net getName] }
}
set file [open $tap_dir/fix_nets.txt w]
foreach name [lsort $reroute] { puts $file "reroute $name" }
close $file
puts "tap nets: [llength [lsort -unique $candidates]], above Metal3 and routed again: [llength $reroute]"

foreach name $reroute {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
}
write_def $tap_dir/patched.def
