# gatesyn tools/fix_synth.tcl OUT_DIR RTL_DIR [TAPS]
# synth.tcl reads rtl/ and stays as released, so this copy reads the RTL from RTL_DIR instead;
# fix.mk stops if the two differ in anything else
set out_dir [lindex $argv 0]
set rtl_dir [lindex $argv 1]
set taps [lindex $argv 2]
file mkdir $out_dir

# slow corner, cells first so that they set the units
source flow/settings.tcl
read_liberty $cell_lib
foreach lib $macro_libs {
    read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef

# scan flops are swapped in after the floorplan; hold delay cells are for layout repair
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dl*}
set_thread_count 4

# registers pair with the source for the equivalence and register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# packages ahead of the modules that import them
set packages [lsort [glob $rtl_dir/*_pkg.sv]]
set modules [lsearch -all -inline -not [lsort [glob $rtl_dir/*.sv]] *_pkg.sv]
if {$taps ne ""} {
    read_rtl -top acq_engine -parameter TAPS=$taps {*}$packages {*}$modules
} else {
    read_rtl -top acq_engine {*}$packages {*}$modules
}
read_sdc -read_dir /opt/signoff $func_sdc

synthesize -stages $out_dir/stages
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
write_netlist $out_dir/synth.v
