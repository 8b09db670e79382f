name,figure,value
sgm_engine,bench_cycles_per_disparity,4
sgm_engine,cell_area_um2,1.0456e+06
sgm_engine,core_area_um2,6.42909e+06
sgm_engine,die_area_um2,6.51808e+06
sgm_engine,excepted_endpoints,2722
sgm_engine,exceptions,8
sgm_engine,hold_slack_ns,0.039674
sgm_engine,max_delays_ns,172.401
sgm_engine,period_ns,8.51
sgm_engine,power_mw,64.6447
sgm_engine,setup_slack_ns,-0.198978
sgm_engine,synth_cells,45123
sgm_engine,timed_endpoints,37643
sgm_engine,wire_length_um,3.60687e+06
