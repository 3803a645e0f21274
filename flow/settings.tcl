# the layout's folder and functional constraints; the 130 MHz grade gives its own (FLOW_BUILD, FLOW_SDC)
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set func_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "flow/acq_engine.func.sdc"}]

# views: cells as the flow platform has them, memories from the PDK, whose
# 512x64 view gives the read-data pins their load limit in the right unit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set macro_lefs {}
set macro_libs {}
foreach macro $sram_cells {
    lappend macro_lefs $pdk_ref/sg13g2_sram/lef/$macro.lef
    lappend macro_libs $pdk_ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# floorplan: the outline is fixed since RTL freeze, sized then for 52% starting utilization at
# 1.6:1; the clock gates of release 1.6 raise the start to 52.4% inside the same core
set core_utilization 0.52
set core_aspect 1.6
set core_size {2954.88 1848.42}
set core_margin 10.0
set site CoreSite

# macro columns
set column_width 785.0
set pin_channel 60.0
set back_gap 10.0
set column_end 15.0
# west strip, resampler band and butterfly band share the width left by the three columns
set band_shares {80 280 265}

# macro names, by level of the hierarchy
set snapshot_pattern {*snapshot*}
set fft_pattern {*fft*}
set twiddle_pattern {*twiddle*}
set code_pattern {*code*}
set accumulator_pattern {*aligner*}

# pins, and the edge of each port group as the layout check reads them
set pin_sides {cm_* east fe_* west ring_* west clk south rst_n south scan_en south test_mode south scan_in* south scan_out* south}
set cm_reach 400.0
set south_span 600.0
set west_span 800.0
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# port cells: one cell beside each pin, fixed before placement; a timing view stays within its
# 3 ps tolerance with up to this much wire (um) between a pin and its cell
set port_cell sg13g2_buf_2
set port_cell_reach 400.0

# power grid
set rail_width 0.44
set strap_layer Metal5
set strap_width 2.2
set strap_pitch 75.6
set supply_layer TopMetal1
set supply_width 5.0
set supply_pitch 75.6

# routing
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# placement
set place_density 0.60

# scan
set scan_chains {clk 8 ring_clk 1 fe_clk 1}
set scan_cells {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set synchronizer_first_stage {*stage1_q*}

# spare cells: a cluster at each point of a square grid (um) over the rows; every kind drives a net
# one pitch long within the transition limit at the slow corner
set spare_pitch 150.0
set spare_cluster {sg13g2_inv_2 1 sg13g2_buf_4 1 sg13g2_nand2_2 1 sg13g2_nor2_2 1 sg13g2_nand3_1 1 sg13g2_nor3_2 1 sg13g2_nand4_1 1 sg13g2_nor4_2 1 sg13g2_a21oi_2 1 sg13g2_o21ai_1 1 sg13g2_a22oi_1 1 sg13g2_mux2_2 1 sg13g2_xnor2_1 1}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
# a cluster placed without moving a register stands within this distance (um) of its grid point
set spare_free_reach 10.0

# decoupling cells: capacitance (fF) at the typical corner, target (pF), and the greatest share of
# any free span that they take; the specification derives 2,798 pF of supply capacitance for 7% of
# local droop from the search window's switching, the block's own cells and nets give 513 pF at
# that window's activity (release 1.5 base), and the cells make up the 2,285 pF that is left,
# rounded up
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_capacitance {sg13g2_decap_8 35.5 sg13g2_decap_4 17.9}
set decap_target 2300.0
set decap_max_share 0.5
# the late change puts its north pins from x 2,626 to 2,945 um, and its port cells and repairs
# in the rows below them
set decap_north_keepout {2560.0 2975.04 40.0}

# sizing and repair
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dl* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
set wire_rc $platform_dir/setRC.tcl
