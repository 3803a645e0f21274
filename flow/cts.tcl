source flow/settings.tcl
source flow/stage_settings.tcl
source flow/corners.tcl
read_db $build_dir/detail_place.odb
read_sdc $func_sdc
source $wire_rc
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
stage_hook repair

# where a rail's via stack ends under a memory strap's via array on TopMetal1, its own top cut
# stands too close to the array's cuts; the rail keeps its way up through the strap and the array
set block [ord::get_db_block]
set removed 0
foreach net_name {VDD VSS} {
    set arrays {}
    set singles {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
            set via [$box getBlockVia]
            if {[[$via getTopLayer] getName] ne $supply_layer || [[$via getBottomLayer] getName] ne $strap_layer} continue
            set cuts [expr {[[$via getViaParams] getNumCutRows] * [[$via getViaParams] getNumCutCols]}]
            lappend [expr {$cuts > 1 ? "arrays" : "singles"}] $box
        }
    }
    foreach single $singles {
        foreach array $arrays {
            if {[$single xMax] > [$array xMin] && [$single xMin] < [$array xMax] && [$single yMax] > [$array yMin] && [$single yMin] < [$array yMax]} {
                odb::dbSBox_destroy $single
                incr removed
                break
            }
        }
    }
}
puts "rail cuts under memory strap arrays removed: $removed"

# neighbouring memory inputs tied to the same level share one tie cell, so that the router
# can join them at the pins; two tie nets on pins 0.51 um apart left markers there
set dbu [$block getDbUnitsPerMicron]
set shared 0
set memories [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $memories {
    set tied {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2} continue
        foreach other [$net getITerms] {
            set cell [[[$other getInst] getMaster] getName]
            if {[$other isOutputSignal] && $cell in {sg13g2_tielo sg13g2_tiehi}} {
                lassign [$iterm getAvgXY] found x y
                lappend tied [list $x $cell $iterm [$other getInst]]
            }
        }
    }
    set previous {}
    foreach entry [lsort -integer -index 0 $tied] {
        lassign $entry x cell iterm tie
        if {$previous ne ""} {
            lassign $previous last_x last_cell last_iterm
            if {$cell eq $last_cell && $x - $last_x < round($tie_share_reach * $dbu)} {
                set net [$iterm getNet]
                $iterm disconnect
                $iterm connect [$last_iterm getNet]
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $net
                # repairs would give each pin its own tie cell again
                [$last_iterm getNet] setDoNotTouch 1
                incr shared
                set previous {}
                continue
            }
        }
        set previous $entry
    }
}
puts "memory inputs that share a neighbour's tie cell: $shared"

detailed_placement

# memory clock pins leave the net while the tree is built, so that the tree builder
# balances them with the registers and not on a macro tree of their own
set clock_net [$block findNet clk]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clocks [list [$iterm getInst] [[$iterm getMTerm] getName]]
        $iterm disconnect
    }
}
puts "memory clock pins set aside: [llength $macro_clocks]"

# the tree takes the whole buffer family, sg13g2_buf_1 to sg13g2_buf_16: at the slow corner's
# 5% OCV the derate grows with each path's latency below the point it shares, so the list with
# the least insertion wins. On this placement the builder's own choice and the named family give
# the same tree (latest register 1.775 ns at this stage); without sg13g2_buf_1 the latest came
# 0.201 ns later (1.976 ns). Each list met the builder's 167 ps slew aim at the registers.
set clock_tree_options {-buf_list {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}}
stage_hook clock_tree
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -apply_ndr none {*}$clock_tree_options
report_cts

# each memory clock pin gets a buffer of its own, driven from the net at or above a near leaf of
# the ungated tree whose arrival brings the pin closest to memory_clock_early before the
# registers' mean; it stands beside that net's driver and drives the wire to the pin itself,
# since a twin at the pin hung a long branch on the net and slowed every register below it
proc ungated_leaves {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match sg13g2_buf_* [$master getName]]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} { lappend leaves {*}[ungated_leaves $output] }
        } elseif {[$master isSequential] && ![string match *slgcp* [$master getName]]} {
            incr registers
        }
    }
    if {$registers > 0} {
        set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        if {$driver ne ""} { lappend leaves [$driver getInst] }
    }
    return $leaves
}

proc load_count {net} {
    llength [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc rise_arrival {inst pin} {
    get_property [get_pins [$inst getName]/$pin] arrival_max_rise
}

# {net early} for the leaf's own net and the nets above it, up to four levels
proc twin_nets {leaf mean} {
    set leaf_delay [expr {[rise_arrival $leaf X] - [rise_arrival $leaf A]}]
    set net [[$leaf findITerm A] getNet]
    set choices {}
    for {set level 1} {$level <= 4} {incr level} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
        lappend choices [list $net [expr {$mean - [rise_arrival $driver X] - $leaf_delay}]]
        set net [[$driver findITerm A] getNet]
    }
    return $choices
}

proc place_twin {twin net} {
    lassign [[net_driver $net] getLocation] x y
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    list $x $y
}

set dbu [$block getDbUnitsPerMicron]
set leaves [ungated_leaves $clock_net]
puts "ungated leaf buffers of clk: [llength $leaves]"

# the tree's arrivals from the placement, at the slow corner, before any memory pin joins it
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals [lmap pin [all_registers -clock clk -edge_triggered -clock_pins] { get_property $pin arrival_max_rise }]
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "registers of clk: %d, mean arrival %.3f ns" [llength $arrivals] $register_mean]
set fanout_limit 8
set twin_master [[ord::get_db] findMaster sg13g2_buf_8]
set count 0
set parents [dict create]
foreach entry $macro_clocks {
    lassign $entry inst pin
    set iterm [$inst findITerm $pin]
    lassign [iterm_xy $iterm] x y
    set ranked {}
    foreach leaf $leaves {
        lassign [$leaf getLocation] lx ly
        lappend ranked [list [expr {abs($lx - $x) + abs($ly - $y)}] $leaf]
    }
    # nets from the ten nearest leaves, each once, ranked by the tree's own arrivals; the best eight are
    # tried with the twin in place, since a twin that drives one pin is faster than its leaf, and
    # where none stays within the tolerance the least early one is taken
    set options {}
    set seen {}
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 9] {
        lassign $candidate distance leaf
        foreach option [twin_nets $leaf $register_mean] {
            lassign $option parent early
            if {[load_count $parent] >= $fanout_limit || [dict exists $seen [$parent getName]]} continue
            lassign [[net_driver $parent] getLocation] px py
            if {abs($px - $x) + abs($py - $y) > $memory_clock_reach * $dbu} continue
            dict set seen [$parent getName] 1
            lappend options [list [expr {abs($early - $memory_clock_early)}] $distance $leaf $parent]
        }
    }
    if {![llength $options]} { error "no tree net with room for [$inst getName]/$pin" }
    set twin [odb::dbInst_create $block $twin_master "clkbuf_memory_$count"]
    set net [odb::dbNet_create $block "clknet_memory_$count"]
    incr count
    $net setSigType CLOCK
    [$twin findITerm X] connect $net
    $iterm connect $net
    set best ""
    set least ""
    foreach option [lrange [lsort -real -index 0 $options] 0 7] {
        lassign $option - distance leaf parent
        [$twin findITerm A] connect $parent
        place_twin $twin $parent
        # the parent's driver as it will be built, one size up from sg13g2_buf_1 (see below), since
        # a trial on the weaker driver read the pin up to 0.15 ns later than the routed layout did
        set trial_driver [net_driver $parent]
        set trial_upsized [expr {[[$trial_driver getMaster] getName] eq "sg13g2_buf_1"}]
        if {$trial_upsized} { $trial_driver swapMaster [[ord::get_db] findMaster sg13g2_buf_2] }
        estimate_parasitics -placement
        set early [expr {$register_mean - [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]}]
        set miss [expr {abs($early - $memory_clock_early)}]
        if {$early <= $memory_clock_early + $memory_clock_tolerance && ($best eq "" || $miss < [lindex $best 0])} {
            set best [list $miss $distance $leaf $parent $early]
        }
        if {$least eq "" || $early < [lindex $least 4]} { set least [list $miss $distance $leaf $parent $early] }
        if {$trial_upsized} { $trial_driver swapMaster [[ord::get_db] findMaster sg13g2_buf_1] }
        [$twin findITerm A] disconnect
    }
    if {$best eq ""} {
        puts [format "no tree net brings %s/%s within %.2f ns early" [$inst getName] $pin [expr {$memory_clock_early + $memory_clock_tolerance}]]
        set best $least
    }
    lassign $best miss distance leaf parent early
    [$twin findITerm A] connect $parent
    place_twin $twin $parent
    dict set parents [$parent getName] $parent
    puts [format "memory clock %s/%s beside %s, %.0f um away, on %s (fanout %d), %.3f ns early" \
        [$inst getName] $pin [$leaf getName] [expr {$distance / $dbu}] [$parent getName] [load_count $parent] $early]
}

# a twin loads its parent beyond what the tree builder sized the parent's driver for, and three
# twins behind an sg13g2_buf_1 broke the clock transition limit
set upsized 0
foreach parent [dict values $parents] {
    foreach iterm [$parent getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [[$driver getMaster] getName] eq "sg13g2_buf_1"} {
            $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_2]
            incr upsized
        }
    }
}
puts "drivers of memory clock twins' parents upsized: $upsized"

# every pin again with all twins and upsized drivers in place, as the placement estimates them
estimate_parasitics -placement
foreach entry $macro_clocks {
    lassign $entry inst pin
    puts [format "memory clock %s/%s with all twins in place: %.3f ns early" [$inst getName] $pin \
        [expr {$register_mean - [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]}]]
}

# each tree's root buffer beside its clock pin, fixed there as the port cells are
source flow/pin_sites.tcl
set sites [pin_sites_init]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        set loads [[$bterm getNet] getITerms]
        if {[llength $loads] != 1} { error "clock port [$bterm getName] drives [llength $loads] pins, not one root buffer" }
        set root [[lindex $loads 0] getInst]
        set distance [pin_sites_place sites $root $bterm]
        $root setPlacementStatus FIRM
        puts [format "clock root %s of %s, %.1f um from the pin" [$root getName] [$bterm getName] $distance]
    }
}
detailed_placement

# spare clusters once the tree stands, ahead of its repair: placed ahead of the tree, their
# legalization had moved 856 registers, and the tree had 271 more buffers and a level more
source flow/spares.tcl
place_spares_beside_tree

source flow/timing_after_tree.tcl
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# hold cells of the memory inputs stay in the pin channels
source flow/memory_inputs.tcl
place_memory_hold_cells
source flow/layout_targets.tcl
puts "registers pulled toward a spare cluster: [pull_registers_to_spares $spare_register_reach]"
check_placement -verbose
lassign [memory_hold_cells 0] pins cells outside
puts "memory inputs with hold cells: $pins, cells: $cells, outside their channel: $outside"

source flow/stage_report.tcl
stage_report cts

global_connect
write_db $build_dir/cts.odb
# for the layout check of the placed design with its clock trees and spare clusters
write_def $build_dir/cts.def
