name,figure,value
acq_engine,bench_hypothesis_cycles,418529
acq_engine,bench_period_cycles,27832
acq_engine,cell_area_um2,812243
acq_engine,core_area_um2,5.46186e+06
acq_engine,die_area_um2,5.5666e+06
acq_engine,excepted_endpoints,1836
acq_engine,exceptions,32
acq_engine,hold_slack_ns,0.089915
acq_engine,max_delays_ns,292.712
acq_engine,period_ns,8.333
acq_engine,power_mw,20.3435
acq_engine,setup_slack_ns,0.478387
acq_engine,synth_cells,30552
acq_engine,timed_endpoints,27350
acq_engine,wire_length_um,2.79955e+06
acq_engine_130,bench_hypothesis_cycles,418529
acq_engine_130,bench_period_cycles,27832
acq_engine_130,cell_area_um2,818721
acq_engine_130,core_area_um2,5.46186e+06
acq_engine_130,die_area_um2,5.5666e+06
acq_engine_130,excepted_endpoints,1836
acq_engine_130,exceptions,32
acq_engine_130,hold_slack_ns,0.104578
acq_engine_130,max_delays_ns,292.071
acq_engine_130,period_ns,7.692
acq_engine_130,power_mw,22.0149
acq_engine_130,setup_slack_ns,0.140376
acq_engine_130,synth_cells,30574
acq_engine_130,timed_endpoints,27350
acq_engine_130,wire_length_um,2.8871e+06
acq_engine_130_eco,bench_hypothesis_cycles,418529
acq_engine_130_eco,bench_period_cycles,27832
acq_engine_130_eco,cell_area_um2,818730
acq_engine_130_eco,core_area_um2,5.46186e+06
acq_engine_130_eco,die_area_um2,5.5666e+06
acq_engine_130_eco,eco_instances,136
acq_engine_130_eco,excepted_endpoints,1836
acq_engine_130_eco,exceptions,32
acq_engine_130_eco,hold_slack_ns,0.104578
acq_engine_130_eco,max_delays_ns,292.071
acq_engine_130_eco,period_ns,7.692
acq_engine_130_eco,power_mw,22.142
acq_engine_130_eco,setup_slack_ns,0.140376
acq_engine_130_eco,synth_cells,30574
acq_engine_130_eco,timed_endpoints,27350
acq_engine_130_eco,wire_length_um,2.93747e+06
acq_engine_eco,bench_hypothesis_cycles,418529
acq_engine_eco,bench_period_cycles,27832
acq_engine_eco,cell_area_um2,812243
acq_engine_eco,core_area_um2,5.46186e+06
acq_engine_eco,die_area_um2,5.5666e+06
acq_engine_eco,eco_instances,132
acq_engine_eco,excepted_endpoints,1836
acq_engine_eco,exceptions,32
acq_engine_eco,hold_slack_ns,0.089915
acq_engine_eco,max_delays_ns,292.712
acq_engine_eco,period_ns,8.333
acq_engine_eco,power_mw,20.4576
acq_engine_eco,setup_slack_ns,0.478387
acq_engine_eco,synth_cells,30552
acq_engine_eco,timed_endpoints,27350
acq_engine_eco,wire_length_um,2.85031e+06
acq_engine_eco_fix,bench_hypothesis_cycles,418529
acq_engine_eco_fix,bench_period_cycles,27832
acq_engine_eco_fix,cell_area_um2,812243
acq_engine_eco_fix,core_area_um2,5.46186e+06
acq_engine_eco_fix,die_area_um2,5.5666e+06
acq_engine_eco_fix,excepted_endpoints,1836
acq_engine_eco_fix,exceptions,32
acq_engine_eco_fix,fix_cells,0
acq_engine_eco_fix,hold_slack_ns,0.089915
acq_engine_eco_fix,max_delays_ns,292.712
acq_engine_eco_fix,period_ns,8.333
acq_engine_eco_fix,power_mw,20.4582
acq_engine_eco_fix,setup_slack_ns,0.478387
acq_engine_eco_fix,synth_cells,30494
acq_engine_eco_fix,timed_endpoints,27350
acq_engine_eco_fix,wire_length_um,2.85181e+06
acq_engine_fix,bench_hypothesis_cycles,418529
acq_engine_fix,bench_period_cycles,27832
acq_engine_fix,cell_area_um2,812243
acq_engine_fix,core_area_um2,5.46186e+06
acq_engine_fix,die_area_um2,5.5666e+06
acq_engine_fix,excepted_endpoints,1836
acq_engine_fix,exceptions,32
acq_engine_fix,fix_cells,0
acq_engine_fix,hold_slack_ns,0.089915
acq_engine_fix,max_delays_ns,292.712
acq_engine_fix,period_ns,8.333
acq_engine_fix,power_mw,20.3441
acq_engine_fix,setup_slack_ns,0.478387
acq_engine_fix,synth_cells,30494
acq_engine_fix,timed_endpoints,27350
acq_engine_fix,wire_length_um,2.80104e+06
