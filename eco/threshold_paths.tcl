# the paths into detected_q at the slow and fast corners, into reports/, with their slacks
proc threshold_paths {when} {
    global build_dir
    set reports $build_dir/reports
    file mkdir $reports
    set register [get_pins {u_detector.detected_q$_DFFE_PP_/D}]
    foreach corner {slow fast} {
        foreach {check delay} {setup max hold min} {
            set report $reports/threshold_${when}_${corner}_$check.rpt
            report_checks -scene $corner -path_delay $delay -to $register -fields {slew cap fanout} -digits 3 > $report
            set file [open $report]
            set text [read $file]
            close $file
            if {![regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> slack]} { error "no slack in $report" }
            puts [format "detected_q %s %s %s slack %.3f" $when $corner $check $slack]
        }
    }
}
