name,figure,value
acq_engine,bench_hypothesis_cycles,418529
acq_engine,bench_period_cycles,27832
acq_engine,cell_area_um2,704111
acq_engine,core_area_um2,5.46186e+06
acq_engine,die_area_um2,5.5666e+06
acq_engine,excepted_endpoints,1836
acq_engine,exceptions,32
acq_engine,hold_slack_ns,0.077977
acq_engine,max_delays_ns,292.712
acq_engine,period_ns,8.333
acq_engine,power_mw,29.5406
acq_engine,setup_slack_ns,0.576783
acq_engine,synth_cells,28766
acq_engine,timed_endpoints,27316
acq_engine,wire_length_um,2.80822e+06
