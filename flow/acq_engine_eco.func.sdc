# late-change revision: the base constraints with the channel-manager port on the north edge
source [file join [file dirname [info script]] acq_engine.func.sdc]

# channel-manager port, 54% outside the block
set_input_delay {*}$clk_outside -max [expr {0.54 * $clk_period}] $cm_inputs
set_output_delay {*}$clk_outside -max [expr {0.54 * $clk_period}] $cm_outputs
