name,figure,value
cabac_engine,bench_cycles,49840
cabac_engine,bench_mbin_per_s,472.26
cabac_engine,bench_workload_mbin_per_s,434.52
cabac_engine,cell_area_um2,232499
cabac_engine,core_area_um2,975480
cabac_engine,die_area_um2,1.0197e+06
cabac_engine,excepted_endpoints,778
cabac_engine,exceptions,6
cabac_engine,hold_slack_ns,0.053584
cabac_engine,max_delays_ns,48.47
cabac_engine,period_ns,8.47
cabac_engine,power_mw,12.175
cabac_engine,setup_slack_ns,0.06761
cabac_engine,synth_cells,9391
cabac_engine,timed_endpoints,8709
cabac_engine,wire_length_um,592942
margam_cabac,bench_cycles,49840
margam_cabac,bench_mbin_per_s,472.17
margam_cabac,bench_workload_mbin_per_s,434.52
margam_cabac,cell_area_um2,604250
margam_cabac,core_area_um2,6.08224e+06
margam_cabac,die_area_um2,6.19188e+06
margam_cabac,excepted_endpoints,4350
margam_cabac,exceptions,12
margam_cabac,hold_slack_ns,0.060165
margam_cabac,max_delays_ns,61.8
margam_cabac,period_ns,8.47
margam_cabac,power_mw,71.0171
margam_cabac,setup_slack_ns,0.29713
margam_cabac,synth_cells,19735
margam_cabac,timed_endpoints,27814
margam_cabac,wire_length_um,2.79434e+06
