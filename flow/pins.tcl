source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

set pin_source [expr {[info exists ::env(PIN_SOURCE)] ? $::env(PIN_SOURCE) : ""}]
if {$pin_source ne ""} {
    # released pin places
    set def [open $pin_source]
    set text [read $def]
    close $def

    if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> def_units] || $def_units != $dbu} {
        error "$pin_source does not give its distances in the database's $dbu units per micron"
    }
    if {![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> left bottom right top]} {
        error "$pin_source has no rectangular die area"
    }
    set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    if {[list $left $bottom $right $top] ne $die_box} {
        error "die area $die_box differs from $pin_source's [list $left $bottom $right $top]"
    }

    set first [string first "\nPINS " $text]
    set last [string first "\nEND PINS" $text]
    if {$first < 0 || $last < $first || ![regexp {^\nPINS (\d+) ;} [string range $text $first end] -> pin_count]} {
        error "$pin_source has no PINS section"
    }
    set records [lrange [split [string range $text $first $last] ";"] 1 end-1]
    if {[llength $records] != $pin_count} {
        error "$pin_source announces $pin_count pins and holds [llength $records]"
    }

    # the supply pins come with the power grid, so only signal pins are taken
    set signal_pin {^\s*- (\S+) \+ NET \S+ \+ DIRECTION (\S+) \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$}
    set released [dict create]
    foreach record $records {
        if {[regexp {\+ USE (POWER|GROUND)\M} $record]} continue
        if {![regexp $signal_pin $record -> name direction layer x1 y1 x2 y2 status x y]} {
            error "unreadable pin in $pin_source: [string trim $record]"
        }
        if {[dict exists $released $name]} {
            error "pin $name appears twice in $pin_source"
        }
        dict set released $name [list $direction $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] $status]
    }

    set ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend ports [$bterm getName]
        }
    }
    set ports [lsort $ports]
    set unplaced [lmap name $ports {expr {[dict exists $released $name] ? [continue] : $name}}]
    set foreign [lmap name [dict keys $released] {expr {$name in $ports ? [continue] : $name}}]
    if {[llength $unplaced]} {
        error "ports missing from $pin_source: $unplaced"
    }
    if {[llength $foreign]} {
        error "pins of $pin_source that the design lacks: $foreign"
    }

    foreach name $ports {
        lassign [dict get $released $name] direction layer x1 y1 x2 y2 status
        set io_type [[$block findBTerm $name] getIoType]
        if {$io_type ne $direction} {
            error "port $name is $io_type in the design and $direction in $pin_source"
        }
        set location [list [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]]
        set size [list [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}]]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size {*}[expr {$status eq "PLACED" ? "-placed_status" : ""}]
    }

    # place_pin works in microns and lengthens a pin under the layer's least area, so every shape
    # and status is read back against the released one, where the database calls a fixed pin FIRM
    foreach name $ports {
        lassign [dict get $released $name] direction layer x1 y1 x2 y2 status
        set shapes {}
        foreach bpin [[$block findBTerm $name] getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bpin getPlacementStatus]]
            }
        }
        set wanted [list [list $layer $x1 $y1 $x2 $y2 [expr {$status eq "PLACED" ? "PLACED" : "FIRM"}]]]
        if {$shapes ne $wanted} {
            error "port $name was placed as {$shapes}, not as in $pin_source {$wanted}"
        }
    }
} else {
    # channel-manager port at the north-east corner
    set cm_ports [port_names {cm_*}]
    set_io_pin_constraint -pin_names $cm_ports \
        -region right:[expr {$die_height - $cm_reach}]-[expr {$die_height - $core_margin}]

    # sample and ring ports on the west edge, beside the capture and ring logic
    set west_ports [port_names {fe_* ring_*}]
    set middle [expr {$die_height / 2}]
    set_io_pin_constraint -pin_names $west_ports \
        -region left:[expr {$middle - $west_span / 2}]-[expr {$middle + $west_span / 2}]

    # clock, reset and test ports at the middle of the south edge
    set south_ports [port_names {clk rst_n scan_en test_mode scan_in* scan_out*}]
    set middle [expr {$die_width / 2}]
    set_io_pin_constraint -pin_names $south_ports \
        -region bottom:[expr {$middle - $south_span / 2}]-[expr {$middle + $south_span / 2}]

    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2
}
write_db $build_dir/pins.odb
