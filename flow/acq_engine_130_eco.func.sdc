# 130 MHz grade, late change: the late change's constraints (channel-manager port on the north
# edge, 54% outside the block) with the main clock at 7.692 ns
set grade_clk_period 7.692
source [file join [file dirname [info script]] acq_engine_eco.func.sdc]
unset grade_clk_period
