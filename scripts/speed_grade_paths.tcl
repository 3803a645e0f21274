source flow/settings.tcl
source flow/stage_settings.tcl
source flow/signoff_pins.tcl

proc option {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set layout_name [option GRADE_LAYOUT layout]
set cells [option GRADE_CELLS platform]
set def $::env(GRADE_DEF)
set spef [option GRADE_SPEF ""]
set sdc $::env(GRADE_SDC)
set signoff_sdc [option GRADE_PINS ""]
set report_path $::env(GRADE_REPORT)
set_thread_count 2

# the slow corner only, with the kit's installed cell Liberty or the flow platform's copy
set suffix [dict get $cell_corners slow]
set cell_dirs [dict create kit $pdk_ref/sg13g2_stdcell/lib platform $platform_dir/lib]
if {![dict exists $cell_dirs $cells]} { error "GRADE_CELLS is kit or platform, not $cells" }
set cell_library [dict get $cell_dirs $cells]/sg13g2_stdcell_$suffix.lib
set stream [open $cell_library]
set header [read $stream 4000]
close $stream
if {![regexp {revision : "\$Revision: ([0-9.]+) \$"} $header -> library_revision]} {
    error "$cell_library: no revision in its header"
}
read_liberty $cell_library
foreach macro $sram_cells {
    read_liberty $pdk_ref/sg13g2_sram/lib/${macro}_[dict get $sram_corners slow].lib
}

# layout
foreach path [list $tech_lef $cell_lef {*}$macro_lefs] {
    read_lef $path
}
foreach path [list $def $spef $sdc $signoff_sdc] {
    if {$path ne "" && ![file isfile $path]} { error "$path: missing" }
}
read_def $def
# the clock-tree stage names its buffers clkbuf_*; a layout without them has ideal clocks
set tree_buffers [llength [get_cells -quiet clkbuf_*]]

# a routed layout takes its extracted parasitics, a placed one the flow's estimate
if {$spef ne ""} {
    read_spef $spef
    set parasitics $spef
} else {
    source $wire_rc
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement
    set parasitics "estimated placement"
}

# every driver with loads carries parasitics, but for tie cells, whose constants the timer does
# not propagate; spare cells and unused memory outputs have no loads
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line] || [string trim $line] eq ""} continue
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { error "report_parasitic_annotation: unread line: $line" }
    incr unannotated
    if {[string match sg13g2_tie* [get_property [$pin instance] ref_name]]} continue
    set net [$pin net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        error "$parasitics leaves the loaded driver $name without parasitics"
    }
}

# the grade's constraints; with a clock tree the port budgets count from the mean arrival, from
# the pins that sign-off chose where its effective constraints are given
if {$signoff_sdc ne ""} {
    proc take_signoff_pin {pins name - -} {
        upvar #0 $name words
        lassign $words - clock - pin
        if {![dict exists $pins $clock]} { error "sign-off chose no reference pin of $clock" }
        set words [list -clock $clock -reference_pin [get_pins [dict get $pins $clock]]]
    }
    foreach name {clk_outside ring_outside fe_outside} {
        trace add variable ::$name write [list take_signoff_pin [signoff_reference_pins $signoff_sdc]]
    }
}
if {$tree_buffers} {
    set ::clock_tree_built 1
    set clocks propagated
} elseif {$signoff_sdc ne ""} {
    error "$def has no clock tree, so sign-off's reference pins do not apply"
} else {
    set clocks ideal
}
read_sdc $sdc
if {$tree_buffers} { set_propagated_clock [all_clocks] }
suppress_message STA 1010
set period [get_property [get_clocks clk] period]

set written [clock format [file mtime $def] -format {%Y-%m-%dT%H:%M:%S}]
set lines [list "session $layout_name $cells" "cells $cell_library revision $library_revision" \
    "timer [info nameofexecutable] [ord::openroad_version]" "layout $def written $written" \
    "parasitics $parasitics" "unannotated drivers $unannotated" "constraints $sdc" \
    "reference pins [expr {$signoff_sdc eq "" ? "at_mean_arrival" : $signoff_sdc}]" \
    [format "clocks %s, %d tree buffers, clk period %.3f ns" $clocks $tree_buffers $period]]

# instances that decide a class by their cell
set memory_kinds {
    RM_IHPSG13_1P_512x64_c2_bm_bist sram_read_1p_512x64
    RM_IHPSG13_1P_512x32_c2_bm_bist sram_read_1p_512x32
    RM_IHPSG13_2P_512x32_c2_bm_bist sram_read_2p_512x32
}
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set classes {sram_read_1p_512x64 sram_read_1p_512x32 sram_read_2p_512x32 sram_input clock_gate_enable
    cm_port position_accumulator fft_butterfly resampler other}

proc pin_cell {pin} {
    if {[$pin is_top_level_port]} { return "" }
    get_property [$pin instance] ref_name
}

# first match wins: memory reads by the startpoint's macro kind, memory inputs, clock-gate
# enables, the channel-manager port, the position register's adder loop, then the butterfly and
# the resampler by either end
proc path_class {start end} {
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set start_cell [pin_cell $start]
    set end_cell [pin_cell $end]
    if {[dict exists $::memory_kinds $start_cell]} { return [dict get $::memory_kinds $start_cell] }
    if {[dict exists $::memory_kinds $end_cell]} { return sram_input }
    if {$end_cell in $::clock_gate_cells && [get_property $end lib_pin_name] eq "GATE"} { return clock_gate_enable }
    if {[string match cm_* $start_name] || [string match cm_* $end_name]} { return cm_port }
    if {[string match {u_resampler.position_q\[*\]*/D} $end_name]} { return position_accumulator }
    if {[string match u_fft.u_butterfly.* $start_name] || [string match u_fft.u_butterfly.* $end_name]} { return fft_butterfly }
    if {[string match u_resampler.* $start_name] || [string match u_resampler.* $end_name]} { return resampler }
    return other
}

# cells on the data path, the launching register or macro included
proc path_stages {path_end} {
    set stages 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} { incr stages }
    }
    return $stages
}

# {slack_ns class stages start end} of each path end captured by clk; the others are counted
proc clk_endpoints {path_ends} {
    set found {}
    set others 0
    foreach path_end $path_ends {
        set clock [get_property $path_end endpoint_clock]
        if {$clock in {"" NULL} || [get_name $clock] ne "clk"} {
            incr others
            continue
        }
        set start [get_property $path_end startpoint]
        set end [get_property $path_end endpoint]
        lappend found [list [get_property $path_end slack] [path_class $start $end] [path_stages $path_end] \
            [get_full_name $start] [get_full_name $end]]
    }
    return [list [lsort -real -index 0 $found] $others]
}

# the near-failing endpoints
lassign [clk_endpoints [find_timing_paths -path_delay max -slack_max 0.1 -group_path_count 1000000 -endpoint_path_count 1]] near near_others
foreach entry $near {
    lassign $entry slack class stages start end
    lappend lines [format "endpoint %s %.4f ns, %d stages, %s -> %s" $class $slack $stages $start $end]
}

# every endpoint of clk, for each class's worst even where it keeps more than 0.1 ns
set timed [lindex [clk_endpoints [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1]] 0]
set worst {}
foreach entry $timed {
    set class [lindex $entry 1]
    if {![dict exists $worst $class]} { dict set worst $class $entry }
}
foreach class $classes {
    set failing 0
    set close 0
    foreach entry $near {
        if {[lindex $entry 1] ne $class} continue
        incr close
        if {[lindex $entry 0] < 0} { incr failing }
    }
    if {![dict exists $worst $class]} {
        lappend lines "class $class 0 below 0, 0 below 0.1, no path"
        continue
    }
    lassign [dict get $worst $class] slack - stages start end
    lappend lines [format "class %s %d below 0, %d below 0.1, worst %.4f ns, %d stages, %s -> %s" \
        $class $failing $close $slack $stages $start $end]
}

# totals
set design_worst [expr {[sta::worst_slack_cmd max] * 1e9}]
lappend lines [format "endpoints clk %d timed, %d below 0.1, %d of other clocks below 0.1" [llength $timed] [llength $near] $near_others]
lappend lines [format "worst setup design %.6f ns, clk %.6f ns" $design_worst [lindex $timed 0 0]] end

set stream [open $report_path.part w]
puts $stream [join $lines "\n"]
close $stream
file rename -force $report_path.part $report_path
