# 130 MHz grade: the base constraints with the main clock at 7.692 ns; every port budget
# stays a share of the period
set grade_clk_period 7.692
source [file join [file dirname [info script]] acq_engine.func.sdc]
unset grade_clk_period
