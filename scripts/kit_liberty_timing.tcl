source flow/settings.tcl
source flow/stage_settings.tcl

proc option {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set revision [option KIT_REVISION acq_engine]
set mode [option KIT_MODE func]
set corner [option KIT_CORNER slow]
set cells [option KIT_CELLS kit]
set report_path $::env(KIT_REPORT)
set signoff_dir [option KIT_SIGNOFF build/signoff/$revision]
set_thread_count 2

# one corner a session: the kit's installed cell Liberty or the flow platform's copy, which
# sign-off reads, and the memories' Liberty as the flow reads it
if {![dict exists $cell_corners $corner]} { error "no corner $corner" }
set suffix [dict get $cell_corners $corner]
set cell_dirs [dict create kit $pdk_ref/sg13g2_stdcell/lib platform $platform_dir/lib]
if {![dict exists $cell_dirs $cells]} { error "KIT_CELLS is kit or platform, not $cells" }
set cell_library [dict get $cell_dirs $cells]/sg13g2_stdcell_$suffix.lib
set stream [open $cell_library]
set header [read $stream 4000]
close $stream
if {![regexp {revision : "\$Revision: ([0-9.]+) \$"} $header -> library_revision]} {
    error "$cell_library: no revision in its header"
}
read_liberty $cell_library
foreach macro $sram_cells {
    read_liberty $pdk_ref/sg13g2_sram/lib/${macro}_[dict get $sram_corners $corner].lib
}

# the routed revision as sign-off exported it, with the parasitics that it extracted from that
# layout, so the two stay together while the flow builds the next layout; then the flow's
# constraints, with each port budget counted from the pin that sign-off chose, as in the hand-off
if {$revision eq "acq_engine_eco"} {
    source eco/settings.tcl
} elseif {$revision ne "acq_engine"} {
    error "no revision $revision"
}
set sdc [dict get [dict create func $func_sdc shift flow/acq_engine.shift.sdc] $mode]
set def $signoff_dir/layout/final.def
set spef $signoff_dir/parasitics/$suffix.spef
foreach path [list $tech_lef $cell_lef {*}$macro_lefs] {
    read_lef $path
}
read_def $def
read_spef $spef

source flow/signoff_pins.tcl
set signoff_sdc $signoff_dir/timing/$mode/$suffix/effective.sdc
proc take_signoff_pin {pins name - -} {
    upvar #0 $name words
    lassign $words - clock - pin
    if {![dict exists $pins $clock]} { error "sign-off chose no reference pin of $clock" }
    set words [list -clock $clock -reference_pin [get_pins [dict get $pins $clock]]]
}
foreach name {clk_outside ring_outside fe_outside} {
    trace add variable ::$name write [list take_signoff_pin [signoff_reference_pins $signoff_sdc]]
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set lines [list "session $revision $mode $corner $cells" "cells $cell_library revision $library_revision" \
    "layout $def" "parasitics $spef" "constraints $sdc" "reference pins $signoff_sdc"]
set failing {}
foreach check {setup hold} delay {max min} {
    set worst ""
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
    }
    set ends [llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    lappend lines [format "worst %s %.4f ns, %d failing endpoints" $check [expr {[$worst slack] * 1e9}] $ends]
    lappend lines "path $check [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]"
    if {$ends} { lappend failing $delay }
}

set stream [open $report_path.part w]
puts $stream [join $lines "\n"]
close $stream

# the failing paths, worst first
foreach delay $failing {
    report_checks -path_delay $delay -slack_max 0 -group_path_count 20 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $report_path.part
}
file rename -force $report_path.part $report_path
