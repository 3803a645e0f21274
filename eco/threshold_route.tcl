source flow/settings.tcl
set build_dir $::env(FIX_BUILD)

# a scratch layout from the patched DEF; the routed result is taken back by splicing its nets
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $build_dir/patched.def
set block [ord::get_db_block]

set reroute [dict create]
set file [open $build_dir/fix_nets.txt]
while {[gets $file line] >= 0} {
    if {![regexp {^reroute (\S+)$} $line -> name]} { error "fix_nets.txt: unknown line $line" }
    dict set reroute $name 1
}
close $file

# wiring becomes special wiring of the same net, which the router keeps and routes around
proc hold_wiring {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} return
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
}

# every other net is held whole
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $reroute [$net getName]]} continue
    hold_wiring $net
    $net setSpecial
    lappend held $net
}
puts "held nets: [llength $held], routed again: [dict size $reroute]"

# the change keeps to Metal1 to Metal3, so Via3 and every layer above it stay as they were
set_routing_layers -signal Metal2-Metal3
global_route -verbose
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal3 -output_drc $build_dir/route_drc.rpt -verbose 1
# only the routed nets are taken back, and the held wiring's odd patches can't be written as DEF
foreach net $held {
    $net destroySWires
}
write_def $build_dir/routed_scratch.def
