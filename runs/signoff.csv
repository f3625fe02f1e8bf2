name,figure,value
rfe_expander,bench_hits_per_kcycle,989
rfe_expander,cell_area_um2,2787.71
rfe_expander,core_area_um2,8212.1
rfe_expander,die_area_um2,8212.1
rfe_expander,excepted_endpoints,4
rfe_expander,exceptions,8
rfe_expander,hold_slack_ns,0.00775
rfe_expander,max_delays_ns,0.1852
rfe_expander,period_ns,0.7407
rfe_expander,power_mw,18.7216
rfe_expander,setup_slack_ns,0.006053
rfe_expander,synth_cells,13491
rfe_expander,timed_endpoints,17630
rfe_expander,wire_length_um,99449.5
rfe_slice,bench_hits_per_kcycle,989
rfe_slice,cell_area_um2,4827.35
rfe_slice,core_area_um2,10645.8
rfe_slice,die_area_um2,10645.8
rfe_slice,excepted_endpoints,0
rfe_slice,exceptions,4
rfe_slice,hold_slack_ns,0.011797
rfe_slice,period_ns,0.7407
rfe_slice,power_mw,36.7872
rfe_slice,setup_slack_ns,0.009182
rfe_slice,synth_cells,27316
rfe_slice,timed_endpoints,24952
rfe_slice,wire_length_um,199273
rfe_top,bench_hits_per_kcycle,989
rfe_top,cell_area_um2,5041.63
rfe_top,core_area_um2,71762.1
rfe_top,die_area_um2,71762.1
rfe_top,excepted_endpoints,2618
rfe_top,exceptions,16
rfe_top,hold_slack_ns,0.012573
rfe_top,max_delays_ns,0.7407
rfe_top,period_ns,0.7407
rfe_top,power_mw,196.595
rfe_top,setup_slack_ns,0.082558
rfe_top,synth_cells,21695
rfe_top,timed_endpoints,38070
rfe_top,wire_length_um,306347
rfe_top_eco,bench_hits_per_kcycle,989
rfe_top_eco,cell_area_um2,5041.63
rfe_top_eco,core_area_um2,71762.1
rfe_top_eco,die_area_um2,71762.1
rfe_top_eco,eco_cells_changed_pct,0
rfe_top_eco,excepted_endpoints,2618
rfe_top_eco,exceptions,16
rfe_top_eco,hold_slack_ns,0.012573
rfe_top_eco,max_delays_ns,0.7407
rfe_top_eco,period_ns,0.7407
rfe_top_eco,power_mw,196.629
rfe_top_eco,setup_slack_ns,0.042527
rfe_top_eco,synth_cells,21695
rfe_top_eco,timed_endpoints,38070
rfe_top_eco,wire_length_um,336299
