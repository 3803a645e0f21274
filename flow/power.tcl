source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/pins.odb

source flow/supplies.tcl
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails and vertical supply pins
# the horizontal Metal1 rails cross the vertical TopMetal1 straps, and a via stack joins them at each crossing
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $supply_layer -width $supply_width -pitch $supply_pitch -offset [expr {$supply_pitch / 4}]
add_pdn_connect -grid core -layers [list Metal1 $supply_layer]

# memories: straps across their upright Metal4 supply pins
define_pdn_grid -name memories -macro -cells $sram_cells -voltage_domains CORE
add_pdn_stripe -grid memories -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid memories -layers [list Metal4 $strap_layer]
add_pdn_connect -grid memories -layers [list $strap_layer $supply_layer]

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build_dir/power.odb
