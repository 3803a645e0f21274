source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/detail_place.odb
read_sdc $func_sdc
source $wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set reports $build_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout input_pins} -digits 3 > $reports/timing_setup.rpt
report_checks -path_delay max -format end -group_path_count 40 -digits 3 > $reports/timing_setup_ends.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/timing_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
check_setup -verbose > $reports/check_setup.rpt

# an unconstrained endpoint, a missing port delay or an unclocked register stops the flow
set gaps [string trim [read [open $reports/check_setup.rpt]]]
if {$gaps ne ""} {
    puts $gaps
    error "constraints leave gaps, see $reports/check_setup.rpt"
}

# worst setup slack for each capturing clock
set summary [open $reports/timing_summary.txt w]
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 50 -sort_by_slack] {
    set clock [get_property $path endpoint_clock]
    set name [expr {$clock eq "" ? "unclocked" : [get_full_name $clock]}]
    if {![dict exists $worst $name]} {
        dict set worst $name [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
dict for {clock entry} $worst {
    lassign $entry slack from to
    puts $summary [format "setup_slack_%s %.3f %s -> %s" $clock $slack $from $to]
}
puts $summary "wns [sta::format_time [sta::worst_slack_cmd max] 3]"
puts $summary "tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $summary "hold_wns [sta::format_time [sta::worst_slack_cmd min] 3]"
close $summary
