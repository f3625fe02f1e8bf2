name,figure,value
rfe_expander,bench_hits_per_kcycle,989
rfe_expander,cell_area_um2,2826.1
rfe_expander,core_area_um2,8212.1
rfe_expander,die_area_um2,8212.1
rfe_expander,excepted_endpoints,4
rfe_expander,exceptions,8
rfe_expander,hold_slack_ns,0.006879
rfe_expander,max_delays_ns,0.1852
rfe_expander,period_ns,0.7407
rfe_expander,power_mw,18.7272
rfe_expander,setup_slack_ns,0.007237
rfe_expander,synth_cells,13491
rfe_expander,timed_endpoints,17630
rfe_expander,wire_length_um,100038
rfe_expander_padding,bench_hits_per_kcycle,989
rfe_expander_padding,cell_area_um2,2826.1
rfe_expander_padding,core_area_um2,8212.1
rfe_expander_padding,die_area_um2,8212.1
rfe_expander_padding,excepted_endpoints,4
rfe_expander_padding,exceptions,8
rfe_expander_padding,hold_slack_ns,0.006881
rfe_expander_padding,max_delays_ns,0.1852
rfe_expander_padding,period_ns,0.7407
rfe_expander_padding,power_mw,18.7276
rfe_expander_padding,setup_slack_ns,0.007237
rfe_expander_padding,synth_cells,13389
rfe_expander_padding,timed_endpoints,17630
rfe_expander_padding,wire_length_um,100055
rfe_slice,bench_hits_per_kcycle,989
rfe_slice,cell_area_um2,4893.62
rfe_slice,core_area_um2,10645.8
rfe_slice,die_area_um2,10645.8
rfe_slice,excepted_endpoints,0
rfe_slice,exceptions,4
rfe_slice,hold_slack_ns,0.0118
rfe_slice,period_ns,0.7407
rfe_slice,power_mw,36.7655
rfe_slice,setup_slack_ns,0.007894
rfe_slice,synth_cells,27316
rfe_slice,timed_endpoints,24952
rfe_slice,wire_length_um,200344
rfe_top,bench_hits_per_kcycle,989
rfe_top,cell_area_um2,5160.68
rfe_top,core_area_um2,71762.1
rfe_top,die_area_um2,71762.1
rfe_top,excepted_endpoints,2602
rfe_top,exceptions,16
rfe_top,hold_slack_ns,0.012314
rfe_top,max_delays_ns,0.7407
rfe_top,period_ns,0.7407
rfe_top,power_mw,196.451
rfe_top,setup_slack_ns,0.089886
rfe_top,synth_cells,21596
rfe_top,timed_endpoints,38090
rfe_top,wire_length_um,301690
rfe_top_eco,bench_hits_per_kcycle,989
rfe_top_eco,cell_area_um2,5160.68
rfe_top_eco,core_area_um2,71762.1
rfe_top_eco,die_area_um2,71762.1
rfe_top_eco,eco_cells_changed_pct,0
rfe_top_eco,excepted_endpoints,2602
rfe_top_eco,exceptions,16
rfe_top_eco,hold_slack_ns,0.012314
rfe_top_eco,max_delays_ns,0.7407
rfe_top_eco,period_ns,0.7407
rfe_top_eco,power_mw,196.482
rfe_top_eco,setup_slack_ns,0.03574
rfe_top_eco,synth_cells,21596
rfe_top_eco,timed_endpoints,38090
rfe_top_eco,wire_length_um,331415
rfe_top_eco_padding,bench_hits_per_kcycle,989
rfe_top_eco_padding,cell_area_um2,5160.68
rfe_top_eco_padding,core_area_um2,71762.1
rfe_top_eco_padding,die_area_um2,71762.1
rfe_top_eco_padding,excepted_endpoints,2602
rfe_top_eco_padding,exceptions,16
rfe_top_eco_padding,hold_slack_ns,0.012314
rfe_top_eco_padding,max_delays_ns,0.7407
rfe_top_eco_padding,period_ns,0.7407
rfe_top_eco_padding,power_mw,196.482
rfe_top_eco_padding,setup_slack_ns,0.03575
rfe_top_eco_padding,synth_cells,21596
rfe_top_eco_padding,timed_endpoints,38090
rfe_top_eco_padding,wire_length_um,331415
rfe_top_padding,bench_hits_per_kcycle,989
rfe_top_padding,cell_area_um2,5160.68
rfe_top_padding,core_area_um2,71762.1
rfe_top_padding,die_area_um2,71762.1
rfe_top_padding,excepted_endpoints,2602
rfe_top_padding,exceptions,16
rfe_top_padding,hold_slack_ns,0.012314
rfe_top_padding,max_delays_ns,0.7407
rfe_top_padding,period_ns,0.7407
rfe_top_padding,power_mw,196.452
rfe_top_padding,setup_slack_ns,0.089886
rfe_top_padding,synth_cells,21596
rfe_top_padding,timed_endpoints,38090
rfe_top_padding,wire_length_um,301690
