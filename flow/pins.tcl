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
write_db $build_dir/pins.odb
