# corners after placement, as the kit's Liberty files end; the memories' fast view is at -55 C
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# clock tree
set clock_cluster_size 8
set clock_max_skew 0.35
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# the grade's repairs keep 0.10 ns of hold (FLOW_HOLD_MARGIN): on its first layout the kit's
# installed cell Liberty (0.1.4) read the worst hold, on a scan path, 0.034 ns below the platform's copy
set hold_margin [expr {[info exists ::env(FLOW_HOLD_MARGIN)] && $::env(FLOW_HOLD_MARGIN) ne "" ? $::env(FLOW_HOLD_MARGIN) : 0.05}]
# repairs keep 0.45 ns of setup in hand at every stage after the tree, so that sign-off, which has
# read up to 0.04 ns below the flow, keeps the released +0.381 ns
set setup_margin 0.45
# memory clock pins come this much before the registers' mean arrival at the slow corner, so
# that the reads gain setup and the memory inputs need less hold (design review row R5), and
# never more than the tolerance beyond it by the placement estimate
set memory_clock_early 0.25
set memory_clock_tolerance 0.10
# the placement estimate read some memory clock pins up to 0.15 ns later than the routed layout,
# so after routing a pin more than this early gets one more buffer; the registers' own spread
# reaches 0.21 to 0.24 ns past their mean, and the skew over all sinks stays under 0.6 ns
set memory_clock_latest_early 0.32
# a memory clock twin stands no farther than this from its pin: one 1.9 mm away read 0.18 ns early
# at placement and 0.72 ns early once routed, and the buffers added after routing then drove the
# whole wire at a 0.50 ns transition; the released base's farthest twin stands 1,148 um away
set memory_clock_reach 1200.0
# after the last routing round the clock nets keep 12% of the clock transition limit in hand
# (FLOW_CLOCK_MARGIN), as sign-off extracts the slow corner with 12% more capacitance, and memory
# clock nets that the router took round a macro get a repeater; without either, the 120 MHz base
# of release 1.9 read 0.234 ns here at a memory clock pin that the kit's cell Liberty 0.1.4 read at
# 0.2514 ns, over the 0.25 ns limit
set clock_slew_margin [expr {[info exists ::env(FLOW_CLOCK_MARGIN)] && $::env(FLOW_CLOCK_MARGIN) ne "" ? $::env(FLOW_CLOCK_MARGIN) : 0.12}]
# memory pins closer than this share a tie cell
set tie_share_reach 0.6
# the memories ask for the most hold at the slow corner, so their inputs keep more in hand
set sram_hold_margin 0.10
# sign-off read the hold of fe_q[0] into u_capture.sample_q[2] 0.055 ns below the flow (0.032
# against 0.087 ns at the fast corner), as its port reference lands on another register of the
# mean arrival, and the kit's Liberty read it 0.018 ns lower still; the sample port's registers
# keep more in hand
set port_hold_margin 0.15

# routing
set route_signal_layers Metal1-Metal5
# Metal1 keeps to pin access beside the rails; Metal3 and Metal5 carry the buses along the
# memory channels, whose mouths overflowed with 0.5 and 0.15 on them
set layer_adjustments {Metal1 0.85 Metal2 0.5 Metal3 0.3 Metal4 0.15 Metal5 0.1}
set antenna_cell sg13g2_antennanp
# the widest fill first: each fill cell adds a notch to the row-long substrate-tie strip and an
# abutting n+ active, and the kit's latch-up set-up slows with both
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules $platform_dir/IHP_rcx_patterns.rules

# settings of a stage that only the flow's own layout tool has, kept beside its make include
proc stage_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
    }
}

# the kit's extraction rules are nominal, so the slow and fast corners read the capacitance
# 12% up and down, as sign-off extracts them
set corner_cap_scale {slow 1.12 typ 1.0 fast 0.88}
proc read_corner_parasitics {spef {corners {}}} {
    global corner_cap_scale
    if {![llength $corners]} { set corners [dict keys $corner_cap_scale] }
    foreach corner $corners {
        set factor [dict get $corner_cap_scale $corner]
        set scaled [file rootname $spef]_$corner.spef
        exec python3 flow/scale_spef.py $factor $spef $scaled
        read_spef -corner $corner $scaled
    }
}
