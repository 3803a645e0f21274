source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/power.odb

# every flop becomes its scan twin, with the scan enable on SCE; SCD stays open until stitching
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }
foreach {plain scan} $scan_cells {
    set master [$db findMaster $scan]
    if {$master eq "NULL"} { error "no scan cell $scan" }
    dict set twin $plain $master
}

# the twin has two more pins, so the flop is made anew under its own name
proc replace_flop {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    return $inst
}

set swapped 0
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[dict exists $twin $cell]} {
        set inst [replace_flop $inst [dict get $twin $cell]]
        incr swapped
    } elseif {![string match sg13g2_sdf* $cell]} {
        continue
    }
    set enable [$inst findITerm SCE]
    $enable disconnect
    $enable connect $scan_enable
}
puts "scan flops: $swapped swapped"

# a flop that is still plain has no scan twin
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match *slgcp* [$master getName]]} continue
    if {[$master findMTerm SCE] eq "NULL"} {
        error "flop [$inst getName] ([$master getName]) has no scan twin"
    }
}

global_connect
write_db $build_dir/scan_swap.odb
