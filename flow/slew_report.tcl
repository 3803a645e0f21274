source flow/settings.tcl
read_db $env(SLEW_DB)
foreach lib [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib] { read_liberty $lib }
foreach macro $sram_cells {
    read_liberty $pdk_ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_sdc $env(SLEW_SDC)
read_spef $env(SLEW_SPEF)

set data_limit $env(SLEW_DATA_LIMIT)
set clock_limit $env(SLEW_CLOCK_LIMIT)

# a net is on the clock network when it reaches a register or memory clock pin, or a clock
# tree buffer or gate drives it
proc clock_net {net} {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin is_register_clock]} { return 1 }
        set cell [get_cells -of_objects $pin]
        if {[get_property $pin direction] eq "output" && [regexp {^(clkbuf|clkload|clk_)} [get_name $cell]]} { return 1 }
        set master [get_property [get_property $pin liberty_port] full_name]
        if {[regexp {(lgcp|slgcp).*/GCLK$} $master]} { return 1 }
        if {[regexp {/CLK$} $master] && [regexp {^RM_} [get_property $cell ref_name]]} { return 1 }
    }
    return 0
}

foreach kind {data clock} {
    set worst($kind) 0.0
    set worst_pin($kind) ""
    set over($kind) 0
    set nets($kind) 0
}
foreach net [get_nets -hierarchical *] {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![llength $loads]} continue
    set kind [expr {[clock_net $net] ? "clock" : "data"}]
    set limit [expr {$kind eq "clock" ? $clock_limit : $data_limit}]
    incr nets($kind)
    set net_worst 0.0
    foreach pin $loads {
        set slew [get_property $pin slew_max]
        if {$slew > $net_worst} { set net_worst $slew }
        if {$slew > $worst($kind)} {
            set worst($kind) $slew
            set worst_pin($kind) [get_full_name $pin]
        }
    }
    if {$net_worst > $limit} { incr over($kind) }
}

foreach kind {data clock} {
    set limit [expr {$kind eq "clock" ? $clock_limit : $data_limit}]
    puts [format "slew %s nets %d worst %.3f ns at %s, nets above %.2f ns: %d" \
        $kind $nets($kind) $worst($kind) $worst_pin($kind) $limit $over($kind)]
}
