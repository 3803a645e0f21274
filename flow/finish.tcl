source flow/settings.tcl
source flow/stage_settings.tcl
source flow/corners.tcl

# the routed layout with the threshold change's tap nets kept to Metal3 and below; its supply
# connections go back in, since a DEF does not hold them
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $build_dir/tap.def
source flow/supplies.tcl
source $wire_rc
source flow/timing_after_tree.tcl

# fill takes the sites that the decoupling cells left, which were placed before detailed routing
# because placed after it the kit's cells break rule M1.b
filler_placement $fill_cells
global_connect
check_placement -verbose

set reports $build_dir/reports
file mkdir $reports
drt::check_drc -output_file $reports/final_drc.rpt
report_design_area
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# timing of the final layout, after the views are written since extraction drops the router's patches
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
read_corner_parasitics $build_dir/final.spef
source flow/stage_report.tcl
stage_report final
