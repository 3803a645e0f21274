source flow/settings.tcl
source flow/libraries.tcl
source flow/pin_sites.tcl
read_db $build_dir/scan_swap.odb
read_sdc $func_sdc

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $port_cell]
if {$master eq "NULL"} { error "no port cell $port_cell" }

# clock ports are left to the clock tree, whose root buffer goes beside the pin there
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# the port keeps its own net, which then holds the pin and the new cell alone; the scan ports
# have no net until stitching, and their cell waits on a net of its own
proc port_net {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
        $bterm connect $net
    }
    return $net
}

set count 0
set sites [pin_sites_init]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $clock_ports} continue
    set direction [$bterm getIoType]
    if {$direction ni {INPUT OUTPUT}} { error "port $name is $direction" }
    set net [port_net $bterm]
    set cell [odb::dbInst_create $block $master "port_$count"]
    set inner [odb::dbNet_create $block "port_net_$count"]
    incr count

    # inputs hand their loads to the cell's output, outputs their driver and loads to its input
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {$direction eq "INPUT"} {
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $inner
    } else {
        [$cell findITerm A] connect $inner
        [$cell findITerm X] connect $net
    }

    # fixed beside the pin before global placement, and kept there by every repair
    set distance [pin_sites_place sites $cell $bterm]
    $cell setPlacementStatus FIRM
    $cell setDoNotTouch 1
    $net setDoNotTouch 1
    puts [format "port cell %s %s of %s, %.1f um from the pin" [$cell getName] $direction $name $distance]
}
puts "port cells: $count, clock ports left to the tree: [join $clock_ports {, }]"

write_db $build_dir/port_cells.odb
