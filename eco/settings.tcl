set base_dir [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "build/flow"}]
set build_dir [expr {[info exists ::env(ECO_BUILD)] ? $::env(ECO_BUILD) : "build/eco"}]
set func_sdc [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : "flow/acq_engine_eco.func.sdc"}]

# pins, and the edge of each port group as the layout check reads them
set pin_sides {cm_* north fe_* west ring_* west clk south rst_n south scan_en south test_mode south scan_in* south scan_out* south}

# channel-manager pins from west to east along the north edge; a dash leaves a gap between groups
set cm_pin_order {cm_rsp_data[0:63] cm_rsp_valid cm_rsp_ready - cm_cmd_ready cm_cmd_valid cm_cmd_data[0:63]}
set cm_pin_layer Metal2
set cm_pin_size {0.2 0.72}
set cm_pin_pitch 2.4
set cm_group_gap 7.2
# the last pin's centre, from the die's east edge
set cm_east_offset 30.0

# the limits of the change
set eco_instance_limit 2000
