# clocks; the 130 MHz grade's constraints give the main clock's period as grade_clk_period
set clk_period [expr {[info exists grade_clk_period] ? $grade_clk_period : 8.333}]
set ring_period 40.0
set fe_period 244.379

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name fe_clk -period $fe_period [get_ports fe_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# functional mode: scan shift off, reset synchronizers in circuit
set_case_analysis 0 [get_ports scan_en]
# the reset bypass muxes select the synchronized resets
set_case_analysis 0 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# transition limits, derived at the slow corner in the specification
set_max_transition 0.75 [current_design]
set_max_transition -clock_path 0.25 [all_clocks]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set fe_outside [at_mean_arrival fe_clk]

# channel-manager port
set cm_inputs [get_ports {cm_cmd_valid cm_cmd_data[*] cm_rsp_ready}]
set cm_outputs [get_ports {cm_cmd_ready cm_rsp_valid cm_rsp_data[*]}]
set_input_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $cm_inputs
set_input_delay {*}$clk_outside -min 0.0 $cm_inputs
set_output_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $cm_outputs
set_output_delay {*}$clk_outside -min 0.0 $cm_outputs

# sample port
set fe_inputs [get_ports {fe_i[*] fe_q[*]}]
set_input_delay {*}$fe_outside -max [expr {0.45 * $fe_period}] $fe_inputs
set_input_delay {*}$fe_outside -min 0.0 $fe_inputs

# register ring
set ring_inputs [get_ports {ring_in[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out[*] ring_out_frame}]
set_input_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# test ports
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $test_inputs
set_input_delay {*}$clk_outside -min 0.0 $test_inputs

# scan chains 0 to 7 on clk
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $clk_scan_in
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_in
set_output_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $clk_scan_out
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_out

# scan chain 8 on ring_clk
set_input_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[8]}]

# scan chain 9 on fe_clk
set_input_delay {*}$fe_outside -max [expr {0.40 * $fe_period}] [get_ports {scan_in[9]}]
set_input_delay {*}$fe_outside -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$fe_outside -max [expr {0.40 * $fe_period}] [get_ports {scan_out[9]}]
set_output_delay {*}$fe_outside -min 0.0 [get_ports {scan_out[9]}]

# asynchronous resets
set_input_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_rst_n]
set_input_delay {*}$fe_outside -max [expr {0.45 * $fe_period}] [get_ports fe_rst_n]
set_input_delay {*}$fe_outside -min 0.0 [get_ports fe_rst_n]

# each reset port is asserted at any time and reaches only the first stage of its own
# domain's reset synchronizer, so it is bounded by one period of that clock and has no hold check
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
set_max_delay $fe_period -ignore_clock_latency -from [get_ports fe_rst_n]
set_false_path -hold -from [get_ports fe_rst_n]

# sample clock to main clock
# the snapshot word and its number sit in a holding register that changes only with the request
# toggle, and the toggle passes a two-flop synchronizer, so the word must settle within one main
# period; the partner reset flags cross through synchronizers and take the same bound
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks clk]

# main clock to sample clock
# only the acknowledge toggle and the reset flags go back, each into a two-flop synchronizer,
# so one main period bounds their skew and no hold relation exists
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fe_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fe_clk]

# ring clock to main clock
# a decoded ring write sits in a holding register that changes only with the request toggle,
# which passes a two-flop synchronizer, so the write must settle within one main period
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# main clock to ring clock
# the acknowledge toggle and the reset flags return through two-flop synchronizers, so one
# main period bounds their skew and no hold relation exists
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
