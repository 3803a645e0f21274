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
# constraints, with each port budget counted from the pin that sign-off chose, as in the hand-off;
# KIT_SDC names a faulty copy of them for the check that must fail
source flow/revisions.tcl
set sdc [option KIT_SDC [revision_setting $revision $mode]]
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

# the transition limits that the constraints set, which are the specification's
rename ::set_max_transition ::constraints_set_max_transition
proc ::set_max_transition {args} {
    set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
    if {"-clock_path" in $args} {
        set ::transition_limits(clock) $value
    } elseif {"-data_path" in $args} {
        error "set_max_transition -data_path is not read here: $args"
    } else {
        set ::transition_limits(data) $value
    }
    ::constraints_set_max_transition {*}$args
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
foreach kind {data clock} {
    if {![info exists ::transition_limits($kind)]} { error "$sdc sets no $kind transition limit" }
}

set lines [list "session $revision $mode $corner $cells" "corner $corner $suffix" \
    "cells $cell_library revision $library_revision" "timer [info nameofexecutable] [ord::openroad_version]" \
    "layout $def" "parasitics $spef" "constraints $sdc" "reference pins $signoff_sdc"]
set failures {}
proc fail {text} {
    lappend ::failures $text
}

# the worst of the paths that the options select, as {slack_ns startpoint endpoint}, or {} where
# there is none; the path ends are read at once, since the next search frees them
proc worst_path {args} {
    set worst {}
    foreach end [find_timing_paths -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set slack [expr {[$end slack] * 1e9}]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
    return $worst
}

# the design's worst paths, and how many endpoints fail
set failing {}
foreach check {setup hold} delay {max min} {
    set worst [worst_path -path_delay $delay]
    if {![llength $worst]} { error "no $check path in the design" }
    # the clocks without a common period are bounded by the constraints' maximum delays; said once
    if {$check eq "setup"} { suppress_message STA 1010 }
    lassign $worst slack start end
    set ends [llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    lappend lines [format "worst %s %.4f ns, %d failing endpoints" $check $slack $ends]
    lappend lines "path $check $start $end"
    if {$ends || $slack < 0} {
        lappend failing $delay
        fail [format "design %s %.4f ns, %d failing endpoints" $check $slack $ends]
    }
}

# port groups, each with one budget of the specification's Port budgets table (scan ports take
# their chain's clock), and the checks that have paths: case analysis holds the test ports in
# both modes, and the reset ports, bounded by one period of their clock, have no hold check
set port_groups {
    cm_inputs input {cm_cmd_valid cm_cmd_data[*] cm_rsp_ready} {setup hold}
    cm_outputs output {cm_cmd_ready cm_rsp_valid cm_rsp_data[*]} {setup hold}
    fe_inputs input {fe_i[*] fe_q[*]} {setup hold}
    ring_inputs input {ring_in[*] ring_in_frame} {setup hold}
    ring_outputs output {ring_out[*] ring_out_frame} {setup hold}
    scan_inputs input {scan_in[*]} {setup hold}
    scan_outputs output {scan_out[*]} {setup hold}
    test_inputs input {scan_en test_mode} {}
    reset_inputs input {rst_n ring_rst_n fe_rst_n} {setup}
}
set grouped {}
foreach {group direction patterns expected} $port_groups {
    foreach pattern $patterns {
        if {![llength [get_ports -quiet $pattern]]} { error "port group $group: $pattern matches no port" }
    }
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        if {[dict exists $grouped $name]} { error "port $name is in $group and [dict get $grouped $name]" }
        dict set grouped $name $group
    }
}
set ports [concat [lmap port [all_inputs -no_clocks] { get_full_name $port }] [lmap port [all_outputs] { get_full_name $port }]]
foreach name $ports {
    if {![dict exists $grouped $name]} { error "port $name is in no port group" }
}
if {[dict size $grouped] != [llength $ports]} { error "the port groups hold [dict size $grouped] ports, the design [llength $ports]" }
lappend lines "port groups [expr {[llength $port_groups] / 4}], [llength $ports] ports"
foreach {group direction patterns expected} $port_groups {
    set members [get_ports $patterns]
    set side [dict get {input -from output -to} $direction]
    set words {}
    foreach check {setup hold} delay {max min} {
        set worst [worst_path $side $members -path_delay $delay]
        if {![llength $worst]} {
            lappend words "$check no path"
            if {$check in $expected} { fail "port $group $check: no path, so its budget is not timed" }
            continue
        }
        lassign $worst slack start end
        set port [expr {$direction eq "input" ? $start : $end}]
        lappend words [format "%s %.4f ns at %s" $check $slack $port]
        if {$slack < 0} { fail [format "port %s %s %.4f ns at %s" $group $check $slack $port] }
    }
    lappend lines "port $group $direction [llength $members] ports: [join $words {, }]"
    lappend lines "members $group [join [lsort [lmap port $members { get_full_name $port }]] { }]"
}

# transitions: the worst on data and on clock pins, ports included, against the constraints'
# limits, then the limits of the Liberty and the constraints together as the timer checks them
lappend lines [format "slew limits data %.4f ns, clock %.4f ns" $::transition_limits(data) $::transition_limits(clock)]
set tree_clocks {clk ring_clk fe_clk}
if {[lsort [lmap clock [all_clocks] { get_name $clock }]] ne [lsort $tree_clocks]} {
    error "the clocks are [lmap clock [all_clocks] { get_name $clock }], not $tree_clocks"
}
set slews [dict create data {0.0 none 0} clock {0.0 none 0}]
foreach clock $tree_clocks { dict set slews $clock {0.0 none 0} }
proc take_slew {kind name slew} {
    if {$slew eq ""} { error "no slew at $name" }
    lassign [dict get $::slews $kind] worst worst_name count
    if {$slew > $worst} {
        set worst $slew
        set worst_name $name
    }
    dict set ::slews $kind [list $worst $worst_name [incr count]]
}
foreach pin [get_pins -hierarchical *] {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    set name [get_full_name $pin]
    set slew [get_property $pin slew_max]
    take_slew [expr {[llength $clocks] ? "clock" : "data"}] $name $slew
    foreach clock $clocks { take_slew $clock $name $slew }
}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    take_slew [expr {$name in $ports ? "data" : "clock"}] $name [get_property $port slew_max]
    if {$name in $tree_clocks} { take_slew $name $name [get_property $port slew_max] }
}
foreach kind {data clock} {
    lassign [dict get $slews $kind] worst name count
    if {!$count} { error "no $kind pin" }
    lappend lines [format "slew %s %.4f ns at %s, %d pins" $kind $worst $name $count]
    if {$worst > $::transition_limits($kind)} {
        fail [format "slew %s %.4f ns at %s over %.4f" $kind $worst $name $::transition_limits($kind)]
    }
}

# the timer's own limit checks: the worst pin of each, and every violator
set row {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)$}
set layout {^(\s*|max (slew|capacitance|fanout)|Pin\s+Limit\s+(Slew|Cap|Fanout)\s+Slack|-+)$}
set checks {-max_slew -max_capacitance -max_fanout}
with_output_to_variable text [list report_check_types {*}$checks -digits 4]
set section ""
set found {}
foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> section]} continue
    if {[regexp $row $line -> pin limit value slack status]} {
        if {$section eq "" || [dict exists $found $section]} { error "report_check_types: a row out of place: $line" }
        dict set found $section [list $pin $limit $value $slack $status]
        continue
    }
    if {![regexp $layout $line]} { error "report_check_types: unread line: $line" }
}
set units [dict create slew "ns" capacitance "pF" fanout ""]
foreach section {slew capacitance fanout} {
    if {![dict exists $found $section]} { error "report_check_types: no max $section section" }
    lassign [dict get $found $section] pin limit value slack status
    lappend lines [format "limit max_%s slack %s at %s, %s against %s%s" $section $slack $pin $value $limit \
        [expr {[dict get $units $section] eq "" ? "" : " [dict get $units $section]"}]]
    if {$slack < 0 || $status ne "MET"} { fail "limit max_$section $status at $pin, $value against $limit" }
}
if {[sta::unit_scale_abbrev_suffix capacitance] ne "pF"} {
    error "capacitance is reported in [sta::unit_scale_abbrev_suffix capacitance], not pF"
}
with_output_to_variable text [list report_check_types {*}$checks -violators -digits 4]
set violators 0
foreach line [split $text "\n"] {
    if {[regexp $row $line]} { incr violators; continue }
    if {![regexp $layout $line]} { error "report_check_types -violators: unread line: $line" }
}
set counted [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
lappend lines "limit violators $violators listed, $counted counted"
if {$violators || $counted} { fail "limit violators: $violators listed, $counted counted" }

# the clock tree of clk, as the clock-tree check measures it
source scripts/clock_tree_figures.tcl
set limits [clock_tree_limits]
lassign [clock_tree_sinks] registers memory_pins problems
foreach problem $problems { fail "clock $problem" }
lappend lines [format "clock sinks %d registers, %d memory clock pins" [llength $registers] [llength $memory_pins]]
lappend lines [format "clock limits insertion %s ns, skew %s ns, early %s ns" {*}[lmap name {insertion skew early} { dict get $limits $name }]]
set figures [clock_tree_figures $registers $memory_pins]
lappend lines [format "clock tree mean %.4f ns, earliest %.4f ns, latest %.4f ns, skew %.4f ns, memory first %.4f ns, memory last %.4f ns" \
    {*}[lmap name {mean earliest latest skew memory_first memory_last} { dict get $figures $name }]]
foreach failure [clock_tree_failures $corner $figures $limits] { fail "clock $failure" }

# every tree against the insertion and skew limits and the constraints' clock transition limit;
# ring_clk and fe_clk reach registers only
foreach clock $tree_clocks {
    if {$clock eq "clk"} {
        set sinks [concat $registers $memory_pins]
        set spread $figures
    } else {
        set sinks [clock_tree_registers $clock]
        set spread [clock_tree_spread $clock $sinks]
    }
    lassign [dict get $slews $clock] slew slew_pin slew_count
    if {!$slew_count} { error "no pin of the $clock tree" }
    set latest [dict get $spread latest]
    set skew [dict get $spread skew]
    lappend lines [format "tree %s %d sinks, mean %.4f ns, earliest %.4f ns, latest %.4f ns, skew %.4f ns, slew %.4f ns at %s, %d pins" \
        $clock [llength $sinks] [dict get $spread mean] [dict get $spread earliest] $latest $skew $slew $slew_pin $slew_count]
    if {$latest > [dict get $limits insertion]} {
        fail [format "tree %s %s: insertion %.4f ns over %.3f" $clock $corner $latest [dict get $limits insertion]]
    }
    if {$skew > [dict get $limits skew]} {
        fail [format "tree %s %s: skew %.4f ns over %.3f" $clock $corner $skew [dict get $limits skew]]
    }
    if {$slew > $::transition_limits(clock)} {
        fail [format "tree %s %s: slew %.4f ns at %s over %.4f" $clock $corner $slew $slew_pin $::transition_limits(clock)]
    }
}

# the failing paths, worst first, read before the exceptions go below
set failing_paths ""
foreach delay $failing {
    with_output_to_variable text [list report_checks -path_delay $delay -slack_max 0 -group_path_count 20 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 4]
    append failing_paths $text
}

# pulse widths
# the timer's pulse-width report stays empty while a path exception starts from a clock, and the
# crossings' exceptions start from all three; they bound data paths only, so they are dropped here,
# after every path figure has been read
foreach from [all_clocks] {
    foreach to [all_clocks] {
        if {$from ne $to} { unset_path_exceptions -from $from -to $to }
    }
}
set width_row {^(\S+) \((high|low)\)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)$}
set width_layout {^(\s*|\s+Required\s+Actual|Pin\s+Width\s+Width\s+Slack|-+)$}
with_output_to_variable text {report_check_types -min_pulse_width -digits 4}
set widths {}
foreach line [split $text "\n"] {
    if {[regexp $width_row $line -> pin level required actual slack status]} {
        lappend widths [list $pin $level $required $actual $slack $status]
        continue
    }
    if {![regexp $width_layout $line]} { error "report_check_types -min_pulse_width: unread line: $line" }
}
if {[llength $widths] != 1} { error "report_check_types -min_pulse_width gave [llength $widths] worst pins, not 1" }
lassign [lindex $widths 0] pin level required actual slack status
lappend lines [format "pulse width slack %s ns at %s (%s), %s ns required, %s ns actual" $slack $pin $level $required $actual]
if {$slack < 0 || $status ne "MET"} { fail "pulse width $slack ns at $pin ($level), $required ns required" }
with_output_to_variable text {report_check_types -min_pulse_width -violators -max_count 10000000 -digits 4}
set width_violators 0
foreach line [split $text "\n"] {
    if {[regexp $width_row $line]} { incr width_violators; continue }
    if {![regexp $width_layout $line]} { error "report_check_types -min_pulse_width -violators: unread line: $line" }
}
lappend lines "pulse width violators $width_violators"
if {$width_violators} { fail "pulse width violators: $width_violators" }

foreach text $failures {
    lappend lines "FAIL $text"
}
lappend lines "failures [llength $failures]" end

set stream [open $report_path.part w]
puts $stream [join $lines "\n"]
puts -nonewline $stream $failing_paths
close $stream
file rename -force $report_path.part $report_path
