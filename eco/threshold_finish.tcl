source flow/settings.tcl
source flow/stage_settings.tcl
source flow/corners.tcl
set start_dir $::env(FIX_START)
set build_dir $::env(FIX_BUILD)
set func_sdc $::env(FIX_SDC)

# the spliced layout becomes the revision's database and netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $build_dir/final.def
write_db $build_dir/final.odb
write_verilog -remove_cells $fill_cells $build_dir/final.v

# the router's own check over the whole layout, before sign-off runs its own
set reports $build_dir/reports
file mkdir $reports
drt::check_drc -output_file $reports/final_drc.rpt

# timing after extraction, with the detector's result path before and after the change
source $wire_rc
source flow/timing_after_tree.tcl
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
read_corner_parasitics $build_dir/final.spef
source flow/stage_report.tcl
stage_report fix
source eco/threshold_paths.tcl
threshold_paths after
