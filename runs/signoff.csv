name,figure,value
rfe_expander,bench_hits_per_kcycle,989
rfe_expander,cell_area_um2,2763.38
rfe_expander,core_area_um2,8212.1
rfe_expander,die_area_um2,8212.1
rfe_expander,excepted_endpoints,4
rfe_expander,exceptions,8
rfe_expander,hold_slack_ns,0.003577
rfe_expander,max_delays_ns,0.1852
rfe_expander,period_ns,0.7407
rfe_expander,power_mw,20.7818
rfe_expander,setup_slack_ns,0.023807
rfe_expander,synth_cells,13753
rfe_expander,timed_endpoints,17690
rfe_expander,wire_length_um,99148.6
