name,figure,value
sgm_engine,bench_cycles_per_disparity,4
sgm_engine,cell_area_um2,1.09215e+06
sgm_engine,core_area_um2,6.4271e+06
sgm_engine,die_area_um2,6.51608e+06
sgm_engine,excepted_endpoints,2808
sgm_engine,exceptions,7
sgm_engine,hold_slack_ns,0.02237
sgm_engine,max_delays_ns,171.533
sgm_engine,period_ns,8.51
sgm_engine,power_mw,66.6086
sgm_engine,setup_slack_ns,0.07138
sgm_engine,synth_cells,46278
sgm_engine,timed_endpoints,46379
sgm_engine,wire_length_um,3.68443e+06
sgm_engine_125,bench_cycles_per_disparity,4
sgm_engine_125,cell_area_um2,1.10357e+06
sgm_engine_125,core_area_um2,6.4271e+06
sgm_engine_125,die_area_um2,6.51608e+06
sgm_engine_125,excepted_endpoints,2718
sgm_engine_125,exceptions,8
sgm_engine_125,hold_slack_ns,0.037624
sgm_engine_125,max_delays_ns,166.105
sgm_engine_125,period_ns,8
sgm_engine_125,power_mw,66.9783
sgm_engine_125,setup_slack_ns,-0.001198
sgm_engine_125,synth_cells,45141
sgm_engine_125,timed_endpoints,37641
sgm_engine_125,wire_length_um,3.86424e+06
sgm_engine_eco,bench_cycles_per_disparity,4
sgm_engine_eco,cell_area_um2,1.10108e+06
sgm_engine_eco,core_area_um2,6.4271e+06
sgm_engine_eco,die_area_um2,6.51608e+06
sgm_engine_eco,excepted_endpoints,2808
sgm_engine_eco,exceptions,7
sgm_engine_eco,hold_slack_ns,0.002068
sgm_engine_eco,max_delays_ns,171.549
sgm_engine_eco,period_ns,8.51
sgm_engine_eco,power_mw,66.6743
sgm_engine_eco,setup_slack_ns,0.017116
sgm_engine_eco,synth_cells,46278
sgm_engine_eco,timed_endpoints,46379
sgm_engine_eco,wire_length_um,3.67423e+06
