source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/scan_stitch.odb
read_sdc $func_sdc
source $wire_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# buffers and inverters that placement left on constant nets go, and their loads join the tie
# net of the constant they carried; the timer sees no transition on a constant, so nothing else
# would keep such a buffer tree within the transition limit
proc tie_value {inst} {
    switch -glob [[$inst getMaster] getName] {
        sg13g2_tielo* { return 0 }
        sg13g2_tiehi* { return 1 }
    }
    return ""
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
proc remove_constant_buffers {} {
    set block [ord::get_db_block]
    set value [dict create]
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $value $name]} continue
            set tie [tie_value $inst]
            if {$tie ne ""} {
                dict set value $name $tie
                set found 1
                continue
            }
            set master [[$inst getMaster] getName]
            if {![regexp {^sg13g2_(buf|inv)_} $master]} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                set driver [net_driver [$iterm getNet]]
                if {$driver eq "" || ![dict exists $value [$driver getName]]} continue
                set input [dict get $value [$driver getName]]
                dict set value $name [expr {[string match sg13g2_inv_* $master] ? !$input : $input}]
                set found 1
            }
        }
    }

    # one tie net for each value, split beside the loads afterwards
    set tie_nets [dict create]
    foreach {level master pin} {0 sg13g2_tielo L_LO 1 sg13g2_tiehi L_HI} {
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] constant_tie_$level]
        set net [odb::dbNet_create $block constant_$level]
        [$tie findITerm $pin] connect $net
        dict set tie_nets $level $net
    }
    # a buffer that drives a port stays
    set removable [dict create]
    dict for {name level} $value {
        set inst [$block findInst $name]
        if {[tie_value $inst] ne ""} continue
        set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        if {[$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]]} continue
        dict set removable $name $output
    }
    dict for {name output} $removable {
        set level [dict get $value $name]
        foreach load [[$output getNet] getITerms] {
            if {$load eq $output || [dict exists $removable [[$load getInst] getName]]} continue
            $load disconnect
            $load connect [dict get $tie_nets $level]
        }
    }
    dict for {name output} $removable {
        set net [$output getNet]
        $output disconnect
        odb::dbNet_destroy $net
        odb::dbInst_destroy [$block findInst $name]
    }

    # ties left without loads go too
    set unused 0
    foreach inst [$block getInsts] {
        if {[tie_value $inst] eq ""} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
            if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
                $iterm disconnect
                odb::dbNet_destroy $net
                odb::dbInst_destroy $inst
                incr unused
                break
            }
        }
    }
    puts "buffers and inverters removed from constant nets: [dict size $removable], ties left without loads: $unused"
}
remove_constant_buffers

# ties beside their loads, then slew, load and fanout limits
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_db $build_dir/detail_place.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v
