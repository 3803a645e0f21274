# timing of a stage at every corner, into reports/STAGE_*
proc stage_report {stage} {
    global build_dir cell_corners
    set reports $build_dir/reports
    file mkdir $reports
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
    set summary [open $reports/${stage}_summary.txt w]
    foreach corner [dict keys $cell_corners] {
        set line [format "%s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" $stage $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
        puts $line
        puts $summary $line
    }
    close $summary
    foreach corner [dict keys $cell_corners] {
        report_clock_latency -clock clk -scenes $corner
    }
}
