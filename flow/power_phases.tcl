source flow/settings.tcl

set power_def $::env(POWER_DEF)
set power_spef $::env(POWER_SPEF)
set activity_dir $::env(POWER_ACTIVITY)
set out_dir $::env(POWER_OUT)
set windows $::env(POWER_WINDOWS)

# typical corner, as the workload's power is reported
foreach lib $::env(POWER_LIBERTY) {
    read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $power_def
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $power_spef] 1]
read_spef $power_spef
sta::set_path_divider /

# ports as the block's constraints drive and load them, with no clocks: every pin has its activity
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set leaf_pins {}
foreach inst [get_cells *] {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        lappend leaf_pins $pin [string map {\\ {} / .} [get_full_name $pin]]
    }
}
set input_ports {}
foreach port [all_inputs] {
    lappend input_ports $port [string map {\\ {}} [get_full_name $port]]
}

foreach window $windows {
    array unset activity
    set stream [open $activity_dir/$window.tsv]
    while {[gets $stream line] >= 0} {
        if {[string index $line 0] eq "#"} continue
        set fields [split $line \t]
        if {[llength $fields] != 3} {
            puts "Error: unparsed activity line in $window.tsv: $line"
            exit 1
        }
        set activity([lindex $fields 0]) [lrange $fields 1 2]
    }
    close $stream

    set missing {}
    set used 0
    foreach {pin name} $leaf_pins {
        if {[info exists activity($name)]} {
            sta::set_power_pin_activity $pin {*}$activity($name)
            incr used
        } else {
            lappend missing $name
        }
    }
    foreach {port name} $input_ports {
        if {[info exists activity($name)]} {
            sta::set_power_input_port_activity $port {*}$activity($name)
            incr used
        } else {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        puts "Error: $window: [llength $missing] pins without activity: [lrange $missing 0 9]"
        exit 1
    }

    set table [open $out_dir/$window.instances.tsv w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach inst [get_cells *] {
        puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
            {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    }
    close $table
    puts "POWER $window pins $used of [array size activity]"
}
puts "POWER done"
