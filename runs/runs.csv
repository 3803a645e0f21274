run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,record
first_placement_platform_view,detailed placement,0.205,0.000,-0.729,,,662151,first_placement.rst
first_placement,detailed placement,-0.086,-0.111,-0.734,,,656691,first_placement.rst
clock_tree,clock tree,0.733,0.000,0.053,,,709866,clock_tree.rst
route_grid_cuts,eco,0.611,0.000,0.067,150,2,719542,routing.rst
route_keepout,detailed route,,,,250,2,717760,routing.rst
route_shared_ties,detailed route,,,,165,2,717835,routing.rst
route_shared_ties_kept,finish,0.611,0.000,0.068,169,0,718076,routing.rst
final_layout,finish,0.607,0.000,0.076,289,0,705205,final_layout.rst
ir_drop,sign-off pieces,0.567,0.000,0.079,289,0,705205,ir_drop.rst
placement_taps8,detailed placement,0.592,0.000,-0.718,,,,placement_taps8.rst
signoff_run1,sign-off,0.567,0.000,0.079,,1224,705205,signoff_run1.rst
signoff_run2,sign-off (stopped),,,,,,,signoff_run2.rst
route_port_buffers_held,finish,0.596,0.000,0.082,,0,,signoff_run2.rst
signoff_run3,sign-off,-0.037,-0.048,0.078,,0,703850,signoff_run3.rst
route_corner_capacitance,finish,0.547,0.000,0.073,,0,,signoff_run3.rst
signoff_run4,sign-off,0.577,0.000,0.078,,0,704111,signoff_run4.rst
transition_rebuild1,sign-off pieces,0.569,0.000,0.068,,,,transition_limits.rst
eco_on_run4_base,eco,,,,,0,,eco_north.rst
transition_rebuild2,sign-off pieces,0.615,0.000,0.082,,,,transition_limits.rst
transition_rebuild3,sign-off pieces,0.392,0.000,0.086,,,,transition_limits.rst
eco_north,eco,0.452,0.000,0.073,110,0,,eco_north.rst
hold_channel_rebuild3,finish,0.452,0.000,0.073,,0,,hold_channel.rst
signoff_checkout1,sign-off,0.392,0.000,0.086,,0,750695,signoff_release.rst
signoff_checkout1_eco,sign-off,0.392,0.000,0.086,,0,750695,signoff_release.rst
signoff_release,sign-off,0.392,0.000,0.086,,0,750695,signoff_release.rst
signoff_release_eco,sign-off,0.392,0.000,0.086,,0,750695,signoff_release.rst
drc_extra_run5,extra DRC rules,,,,,0,,drc_extra.rst
drc_extra_1p1_base,extra DRC rules (part 4 stopped),,,,,0,,drc_extra.rst
drc_extra_1p1_eco,extra DRC rules (part 4 stopped),,,,,0,,drc_extra.rst
handoff_constraints,hand-off constraints against the flow,,,,,,,handoff_constraints.rst
handoff_views,timing views against flat timing,,,,,,,handoff_views.rst
signoff_release_1p1,sign-off,0.392,0.000,0.086,,0,750695,signoff_release.rst
signoff_release_1p1_eco,sign-off,0.392,0.000,0.086,,0,750695,signoff_release.rst
port_cells_base,finish,0.433,0.000,0.085,,0,,port_cells.rst
signoff_1p2_first,sign-off,0.420,0.000,0.091,,0,747634,signoff_release.rst
signoff_1p2_first_eco,sign-off,0.121,0.000,0.091,,0,747634,kit_liberty.rst
kit_liberty_1p2_first_eco,kit Liberty 0.1.4 timing,-0.064,,0.073,,,,kit_liberty.rst
eco_repair_0p3,eco,0.405,0.000,0.085,,0,,kit_liberty.rst
drc_extra_1p2_base,extra DRC rules,,,,,0,,drc_extra.rst
drc_extra_1p2_first_eco,extra DRC rules,,,,,0,,drc_extra.rst
signoff_1p2,sign-off,0.420,0.000,0.091,,0,747634,signoff_release.rst
signoff_1p2_eco,sign-off,0.383,0.000,0.091,,0,747939,signoff_release.rst
handoff_signoff_1p2,hand-off against sign-off,,,,,,,handoff_signoff.rst
kit_liberty_1p2,kit Liberty 0.1.4 timing,0.221,0.000,0.073,,,,kit_liberty.rst
drc_extra_1p2_eco,extra DRC rules,,,,,0,,drc_extra.rst
signoff_release_1p2,sign-off,0.420,0.000,0.091,,0,747634,signoff_release.rst
signoff_release_1p2_eco,sign-off,0.383,0.000,0.091,,0,747939,signoff_release.rst
drc_extra_1p3_whole_target,extra DRC rules,,,,,0,,spares_decaps.rst
drc_extra_1p3_quarter,extra DRC rules,,,,,0,,spares_decaps.rst
eco_north_1p3,late change,0.378,0.000,0.078,,0,,eco_north.rst
handoff_signoff_1p3,hand-off against sign-off,,,,,,,signoff_release.rst
signoff_1p3,sign-off,0.465,0.000,0.087,,0,788520,signoff_release.rst
signoff_1p3_eco,sign-off,0.464,0.000,0.087,,0,788527,signoff_release.rst
signoff_release_1p3,sign-off,0.465,0.000,0.087,,0,788520,signoff_release.rst
signoff_release_1p3_eco,sign-off,0.464,0.000,0.087,,0,788527,signoff_release.rst
kit_liberty_1p3_checks,kit Liberty 0.1.4 timing,0.295,0.000,0.0585,,,,kit_liberty.rst
clock_tree_1p2_rebuilt,clock-tree stage,,,,,,,clock_tree_rise.rst
clock_tree_1p3_no_spares,clock-tree stage,,,,,,,clock_tree_rise.rst
clock_tree_1p4_spares_after_tree,clock-tree stage,,,,,,,clock_tree_rise.rst
layout_1p4_first_reach,detailed route,0.441,0.000,0.081,,0,,clock_tree_rise.rst
layout_1p4,detailed route,0.398,0.000,0.086,,0,,eco_north.rst
signoff_1p4,sign-off,0.381,0.000,0.075,,0,786238,signoff_release.rst
signoff_1p4_eco,sign-off,0.381,0.000,0.075,,0,786238,signoff_release.rst
drc_extra_1p4,extra DRC rules,,,,,0,,drc_extra.rst
intrinsic_1p4,intrinsic capacitance,,,,,,,intrinsic_capacitance.rst
kit_liberty_1p4_checks,kit Liberty 0.1.4 timing,0.299,0.000,0.0575,,,,kit_liberty.rst
signoff_release_1p4,sign-off,0.381,0.000,0.075,,0,786238,signoff_release.rst
signoff_release_1p4_eco,sign-off,0.381,0.000,0.075,,0,786238,signoff_release.rst
threshold_fix_branches,threshold fix routing,,,,,185,,threshold_fix.rst
threshold_fix_beside_wiring,threshold fix routing,,,,,12,,threshold_fix.rst
threshold_fix_1p5,threshold fix routing,,,,,0,,threshold_fix.rst
signoff_1p5_fix,sign-off,0.381,0.000,0.075,,0,786238,signoff_release.rst
signoff_1p5_eco_fix,sign-off,0.381,0.000,0.075,,0,786238,signoff_release.rst
signoff_release_1p5,sign-off,0.381,0.000,0.075,,0,786238,signoff_release.rst
signoff_release_1p5_eco,sign-off,0.381,0.000,0.075,,0,786238,signoff_release.rst
signoff_release_1p5_fix,sign-off,0.381,0.000,0.075,,0,786238,signoff_release.rst
signoff_release_1p5_eco_fix,sign-off,0.381,0.000,0.075,,0,786238,signoff_release.rst
power_breakdown_1p5_base,power,,,,,,786238,power_recovery.rst
power_phases_1p5_base,power,,,,,,786238,power_recovery.rst
power_phases_1p5_base_linear,power,,,,,,786238,power_recovery.rst
power_breakdown_new_base,power,,,,,,817398,power_recovery.rst
power_phases_new_base,power,,,,,,817398,power_recovery.rst
signoff_release_1p6,sign-off,0.580,0.000,0.083,,0,811120,signoff_release.rst
signoff_release_1p6_eco,sign-off,0.580,0.000,0.085,,0,811120,signoff_release.rst
signoff_release_1p6_fix,sign-off,0.580,0.000,0.083,,0,811120,signoff_release.rst
signoff_release_1p6_eco_fix,sign-off,0.580,0.000,0.085,,0,811120,signoff_release.rst
power_breakdown_1p6_base,power,,,,,,811120,power_recovery.rst
power_phases_1p6_base,power,,,,,,811120,power_recovery.rst
drc_extra_1p6,extra DRC rules,,,,,0,,drc_extra.rst
drc_extra_1p6_eco,extra DRC rules,,,,,0,,drc_extra.rst
drc_extra_1p6_fix,extra DRC rules,,,,,0,,drc_extra.rst
drc_extra_1p6_eco_fix,extra DRC rules,,,,,0,,drc_extra.rst
kit_liberty_1p6,kit Liberty 0.1.4 timing,0.525,0.000,0.0551,,,,kit_liberty.rst
grade130_release16_at_7p692,sign-off parasitics at 7.692 ns,-0.061,,,,,,speed_grade.rst
grade130_trial_placement,detailed placement,-0.108,,,,,,speed_grade.rst
grade130_a,sign-off slack,0.119,0.000,0.088,,,,speed_grade.rst
grade130_b,flow final,0.248,0.000,,,,,speed_grade.rst
grade130_c,sign-off,0.207,0.000,0.062,,0,816335,speed_grade.rst
grade130_d,flow final,0.216,0.000,0.129,,,,speed_grade.rst
grade130_f_trial,sign-off slack,0.111,0.000,0.098,,,,speed_grade.rst
signoff_release_1p8,sign-off,0.478,0.000,0.090,,0,812243,signoff_release.rst
signoff_release_1p8_eco,sign-off,0.478,0.000,0.090,,0,812243,signoff_release.rst
signoff_release_1p8_fix_first,sign-off (electrical failed),0.478,0.000,0.090,,0,812243,signoff_release.rst
signoff_release_1p8_fix,sign-off,0.478,0.000,0.090,,0,812243,signoff_release.rst
signoff_release_1p8_eco_fix,sign-off,0.478,0.000,0.090,,0,812243,signoff_release.rst
signoff_release_1p8_130,sign-off,0.004,0.000,0.105,,0,818775,signoff_release.rst
signoff_release_1p8_130_eco,sign-off,0.004,0.000,0.105,,0,818784,signoff_release.rst
fix_tap_branch_held,threshold change scratch route,,,,,104,,threshold_fix.rst
grade_memory_late,routed after memory clock step,0.153,0.000,0.134,,0,,speed_grade.rst
grade_memory_late_record,sign-off record (placement to power),0.140,0.000,0.105,,,818721,speed_grade.rst
signoff_release_1p9_130,sign-off,0.140,0.000,0.105,,0,818721,signoff_release.rst
signoff_release_1p9_130_eco,sign-off,0.140,0.000,0.105,,0,818730,signoff_release.rst
base_clock_margin,routed after the clock margin step (120 MHz),0.521,0.000,0.079,,0,,kit_liberty.rst
signoff_release_1p10,sign-off,0.478,0.000,0.090,,0,812793,signoff_release.rst
signoff_release_1p10_eco,sign-off,0.478,0.000,0.090,,0,812793,signoff_release.rst
signoff_release_1p10_fix,sign-off,0.478,0.000,0.090,,0,812793,signoff_release.rst
signoff_release_1p10_eco_fix,sign-off,0.478,0.000,0.090,,0,812793,signoff_release.rst
signoff_release_1p10_130,sign-off,0.140,0.000,0.105,,0,818721,signoff_release.rst
signoff_release_1p10_130_eco,sign-off,0.140,0.000,0.105,,0,818730,signoff_release.rst
