source flow/settings.tcl
source flow/stage_settings.tcl

proc option {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set work_dir [option COMPARE_DIR build/compare_clock]
set corners [dict keys $cell_corners]
set clock_ports {clk ring_clk fe_clk}
set max_insertion [option COMPARE_MAX_INSERTION 3.0]
set max_skew [option COMPARE_MAX_SKEW 0.6]

# repeaters and clock gates pass a clock on, registers, latches and memories end it
proc cell_role {master} {
    global roles
    set name [$master getName]
    if {![info exists roles($name)]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        if {[$master isBlock]} {
            set roles($name) sink
        } elseif {$cell eq ""} {
            error "no timing view of $name, which is on a clock net"
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set roles($name) repeater
        } elseif {[get_property $cell is_clock_gate]} {
            set roles($name) gate
        } elseif {[get_property $cell is_sequential]} {
            set roles($name) sink
        } else {
            set roles($name) other
        }
    }
    return $roles($name)
}

# late arrival of the rising edge at a pin
proc arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 [get_pins $pin]}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no arrival of clk at $pin at the $corner corner: $text"
    }
    return $late
}

# one database, with the views and constraints of the flow
proc load_database {database} {
    global cell_corners sram_corners platform_dir pdk_ref sram_cells corners

    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
        foreach macro $sram_cells {
            read_liberty -corner $corner $pdk_ref/sg13g2_sram/lib/${macro}_[dict get $sram_corners $corner].lib
        }
    }
    read_db $database
    set ::clock_tree_built 1
    read_sdc [option FLOW_SDC flow/acq_engine.func.sdc]
    set_propagated_clock [all_clocks]
}

# cells and nets of each clock from its port through repeaters and clock gates, and the clock pins
# under clk
proc write_tree {file} {
    global clock_ports

    set block [ord::get_db_block]
    set stream [open $file w]
    puts $stream [list units [$block getDbUnitsPerMicron]]
    set clk_sinks {}
    foreach port $clock_ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no net on clock port $port" }
        set queue [list [$bterm getNet]]
        set visited {}
        set counts {nets 0 cells 0 clock_pins 0 other_pins 0}
        while {[llength $queue]} {
            set queue [lassign $queue net]
            if {[dict exists $visited $net]} continue
            dict set visited $net 1
            dict incr counts nets
            set driver ""
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { set driver [$bterm getName] }
            }
            set sinks {}
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin [$inst getName]/[[$iterm getMTerm] getName]
                if {[$iterm isOutputSignal]} {
                    set driver $pin
                    continue
                }
                lappend sinks $pin
                set role [cell_role $master]
                if {$role eq "repeater" || ($role eq "gate" && [$iterm isClocked])} {
                    puts $stream [list cell $port [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
                    dict incr counts cells
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                    }
                } elseif {$role eq "sink" && [$iterm isClocked]} {
                    dict incr counts clock_pins
                    if {$port eq "clk"} { lappend clk_sinks $pin }
                } else {
                    dict incr counts other_pins
                }
            }
            puts $stream [list net $port [$net getName] $driver [lsort $sinks]]
        }
        puts $stream [list tree $port {*}$counts]
    }
    puts $stream end
    close $stream
    return $clk_sinks
}

# insertion and skew over the sinks of clk, on parasitics extracted as the clock tree check does
proc write_timing {file sinks spef} {
    global extraction_rules corners

    extract_parasitics -ext_model_file $extraction_rules
    write_spef $spef
    read_corner_parasitics $spef $corners
    set stream [open $file w]
    foreach corner $corners {
        set times {}
        foreach pin $sinks { lappend times [arrival $pin $corner] }
        set latest [tcl::mathfunc::max {*}$times]
        set skew [expr {$latest - [tcl::mathfunc::min {*}$times]}]
        puts $stream [list timing $corner [llength $times] $latest $skew]
    }
    puts $stream end
    close $stream
}

if {[option COMPARE_SIDE ""] ne ""} {
    set side $::env(COMPARE_SIDE)
    load_database $::env(COMPARE_DATABASE)
    set clk_sinks [write_tree $work_dir/$side.tree]
    write_timing $work_dir/$side.timing $clk_sinks $work_dir/$side.spef
    exit 0
}

set databases [dict create \
    base [option COMPARE_BASE $build_dir/final.odb] \
    revision [option COMPARE_REVISION build/eco/final.odb]]
set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}
proc finish {} {
    if {[llength $::failures]} {
        puts "CLOCK TREE COMPARE FAIL: [join $::failures {; }]"
        exit 1
    }
    puts "CLOCK TREE COMPARE PASS"
    exit 0
}

# a session holds one design, so each database is read and timed in a session of its own
# that runs this script again
file mkdir $work_dir
set script [info script]
dict for {side database} $databases {
    file delete $work_dir/$side.tree $work_dir/$side.timing
    puts "$side: $database"
    if {![file readable $database]} {
        fail "$side database $database is missing"
        continue
    }
    set ::env(COMPARE_SIDE) $side
    set ::env(COMPARE_DATABASE) $database
    if {[catch {exec [info nameofexecutable] -threads [thread_count] -no_splash -exit $script >& $work_dir/$side.log}]} {
        fail "the session on the $side database ended in an error, see $work_dir/$side.log"
        puts [exec tail -4 $work_dir/$side.log]
    }
}

proc read_results {file} {
    if {![file readable $file]} { error "$file is missing" }
    set results [dict create units 0 cells {} nets {} counts {} timing {}]
    set stream [open $file]
    set complete 0
    while {[gets $stream line] >= 0} {
        switch [lindex $line 0] {
            units { dict set results units [lindex $line 1] }
            cell { dict set results cells [lindex $line 2] [list [lindex $line 1] {*}[lrange $line 3 end]] }
            net { dict set results nets [lindex $line 2] [lrange $line 3 end] }
            tree { dict set results counts [lindex $line 1] [lrange $line 2 end] }
            timing { dict set results timing [lindex $line 1] [lrange $line 2 end] }
            end { set complete 1 }
            default { error "unparsed line in $file: $line" }
        }
    }
    close $stream
    if {!$complete} { error "$file ends early" }
    return $results
}
if {[catch {
    set base [read_results $work_dir/base.tree]
    set revision [read_results $work_dir/revision.tree]
} message]} {
    fail $message
    finish
}

# the timing is read apart, so that the trees are still compared where a database cannot be timed
set untimed {}
foreach side {base revision} {
    if {[catch {dict set $side timing [dict get [read_results $work_dir/$side.timing] timing]} message]} {
        fail $message
        lappend untimed $side
    }
}
proc lookup {tree kind name} {
    expr {[dict exists $tree $kind $name] ? [dict get $tree $kind $name] : ""}
}
if {[dict get $base units] <= 0 || [dict get $base units] != [dict get $revision units]} {
    fail "the databases differ in units"
    finish
}

# clock buffers, inverters and gates
proc place_text {record} {
    lassign $record port master x y orient
    set dbu [dict get $::base units]
    format "%s at (%.3f, %.3f) %s" $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient
}
set changed_cells {}
foreach name [lsort -unique [concat [dict keys [dict get $base cells]] [dict keys [dict get $revision cells]]]] {
    set before [lookup $base cells $name]
    set after [lookup $revision cells $name]
    if {$before eq $after} continue
    lappend changed_cells $name
    if {$before eq ""} {
        puts "cell $name: only in the revision, [place_text $after]"
    } elseif {$after eq ""} {
        puts "cell $name: only in the base, [place_text $before]"
    } else {
        puts "cell $name ([lindex $before 0]): [place_text $before] in the base, [place_text $after] in the revision"
    }
}

# drivers and sinks of the clock nets
set changed_nets {}
set sink_differences 0
foreach name [lsort -unique [concat [dict keys [dict get $base nets]] [dict keys [dict get $revision nets]]]] {
    if {![dict exists $revision nets $name]} {
        puts "net $name: only in the base"
        lappend changed_nets $name
        continue
    }
    if {![dict exists $base nets $name]} {
        puts "net $name: only in the revision"
        lappend changed_nets $name
        continue
    }
    lassign [dict get $base nets $name] driver_before sinks_before
    lassign [dict get $revision nets $name] driver_after sinks_after
    if {$driver_before ne $driver_after} {
        puts "net $name: driven by $driver_before in the base, by $driver_after in the revision"
        lappend changed_nets $name
    }
    foreach pin $sinks_before {
        if {$pin ni $sinks_after} { puts "net $name: sink $pin only in the base"; incr sink_differences }
    }
    foreach pin $sinks_after {
        if {$pin ni $sinks_before} { puts "net $name: sink $pin only in the revision"; incr sink_differences }
    }
    if {$sinks_before ne $sinks_after && $name ni $changed_nets} { lappend changed_nets $name }
}

puts [format "%-9s %-8s %6s %6s %11s %10s" database clock nets cells clock_pins other_pins]
foreach side {base revision} {
    foreach port $clock_ports {
        set counts [lookup [set $side] counts $port]
        if {![dict exists $counts clock_pins] || [dict get $counts clock_pins] == 0} {
            fail "no clock pins under $port in the $side"
            continue
        }
        puts [format "%-9s %-8s %6d %6d %11d %10d" $side $port \
            {*}[lmap key {nets cells clock_pins other_pins} {dict get $counts $key}]]
    }
}
puts "differences: [llength $changed_cells] clock cells, [llength $changed_nets] clock nets, $sink_differences sink pins"
proc some {names} {
    if {[llength $names] <= 3} { return [join $names ", "] }
    return "[join [lrange $names 0 2] {, }] and [expr {[llength $names] - 3}] more"
}
if {[llength $changed_cells]} { fail "[llength $changed_cells] clock cells differ ([some $changed_cells])" }
if {[llength $changed_nets]} { fail "[llength $changed_nets] clock nets differ ([some $changed_nets])" }

# insertion and skew of clk
puts [format "%-9s %-6s %6s %10s %8s" database corner sinks insertion skew]
foreach side {base revision} {
    if {$side in $untimed} {
        puts [format "%-9s %s" $side "not timed"]
        continue
    }
    foreach corner $corners {
        lassign [lookup [set $side] timing $corner] sinks latest skew
        if {$sinks eq "" || $sinks == 0} {
            fail "no $corner timing of the $side"
            continue
        }
        puts [format "%-9s %-6s %6d %10.3f %8.3f" $side $corner $sinks $latest $skew]
        if {$latest > $max_insertion} { fail [format "%s %s: insertion %.3f ns over %.3f" $side $corner $latest $max_insertion] }
        if {$skew > $max_skew} { fail [format "%s %s: skew %.3f ns over %.3f" $side $corner $skew $max_skew] }
    }
}

finish
