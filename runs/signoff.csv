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
cdm_engine_eco,bench_idle_begin_ns,187952
cdm_engine_eco,bench_idle_end_ns,208452
cdm_engine_eco,bench_load_begin_ns,55912.3
cdm_engine_eco,bench_load_end_ns,184932
cdm_engine_eco,bench_zone_cycles,1550
cdm_engine_eco,cell_area_um2,247041
cdm_engine_eco,core_area_um2,4.84918e+06
cdm_engine_eco,die_area_um2,5.00784e+06
cdm_engine_eco,excepted_endpoints,2947
cdm_engine_eco,exceptions,18
cdm_engine_eco,hold_slack_ns,0.099203
cdm_engine_eco,max_delays_ns,31
cdm_engine_eco,period_ns,11.9
cdm_engine_eco,power_mw,92.2041
cdm_engine_eco,setup_slack_ns,0.631549
cdm_engine_eco,synth_cells,13069
cdm_engine_eco,timed_endpoints,23608
cdm_engine_eco,wire_length_um,1.90357e+06
cdm_engine_fix,bench_idle_begin_ns,188052
cdm_engine_fix,bench_idle_end_ns,208552
cdm_engine_fix,bench_load_begin_ns,55992.3
cdm_engine_fix,bench_load_end_ns,185032
cdm_engine_fix,bench_zone_cycles,1550
cdm_engine_fix,cell_area_um2,258823
cdm_engine_fix,core_area_um2,4.84918e+06
cdm_engine_fix,die_area_um2,5.00784e+06
cdm_engine_fix,excepted_endpoints,3017
cdm_engine_fix,exceptions,18
cdm_engine_fix,hold_slack_ns,0.097163
cdm_engine_fix,max_delays_ns,31
cdm_engine_fix,period_ns,11.9
cdm_engine_fix,power_mw,93.1685
cdm_engine_fix,setup_slack_ns,0.629543
cdm_engine_fix,synth_cells,13170
cdm_engine_fix,timed_endpoints,23914
cdm_engine_fix,wire_length_um,1.9632e+06
cdm_engine_spares,bench_idle_begin_ns,187952
cdm_engine_spares,bench_idle_end_ns,208452
cdm_engine_spares,bench_load_begin_ns,55912.3
cdm_engine_spares,bench_load_end_ns,184932
cdm_engine_spares,bench_zone_cycles,1550
cdm_engine_spares,cell_area_um2,257590
cdm_engine_spares,core_area_um2,4.84918e+06
cdm_engine_spares,die_area_um2,5.00784e+06
cdm_engine_spares,excepted_endpoints,2953
cdm_engine_spares,exceptions,18
cdm_engine_spares,hold_slack_ns,0.096095
cdm_engine_spares,max_delays_ns,31
cdm_engine_spares,period_ns,11.9
cdm_engine_spares,power_mw,93.041
cdm_engine_spares,setup_slack_ns,0.634691
cdm_engine_spares,synth_cells,13069
cdm_engine_spares,timed_endpoints,23802
cdm_engine_spares,wire_length_um,1.93688e+06
