name,figure,value
sgm_engine,bench_cycles_per_disparity,4
sgm_engine,cell_area_um2,1.03528e+06
sgm_engine,core_area_um2,6.4271e+06
sgm_engine,die_area_um2,6.51608e+06
sgm_engine,excepted_endpoints,2722
sgm_engine,exceptions,8
sgm_engine,hold_slack_ns,0.032805
sgm_engine,max_delays_ns,171.861
sgm_engine,period_ns,8.51
sgm_engine,power_mw,64.5326
sgm_engine,setup_slack_ns,-0.00391
sgm_engine,synth_cells,45022
sgm_engine,timed_endpoints,37633
sgm_engine,wire_length_um,3.62186e+06
