name,figure,value
cdm_engine,bench_idle_begin_ns,187952
cdm_engine,bench_idle_end_ns,208452
cdm_engine,bench_load_begin_ns,55912.3
cdm_engine,bench_load_end_ns,184932
cdm_engine,bench_zone_cycles,1550
cdm_engine,cell_area_um2,240307
cdm_engine,core_area_um2,4.84918e+06
cdm_engine,die_area_um2,5.00784e+06
cdm_engine,excepted_endpoints,2795
cdm_engine,exceptions,18
cdm_engine,hold_slack_ns,0.110906
cdm_engine,max_delays_ns,31
cdm_engine,period_ns,11.9
cdm_engine,power_mw,91.97
cdm_engine,setup_slack_ns,0.640737
cdm_engine,synth_cells,12769
cdm_engine,timed_endpoints,22803
cdm_engine,wire_length_um,1.82258e+06
