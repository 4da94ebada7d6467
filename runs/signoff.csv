name,figure,value
mvp_table,bench_latency_cycles,9
mvp_table,bench_lookup_rate_pct,100
mvp_table,bench_train_drops,31
mvp_table,bench_train_requests,1646
mvp_table,bench_vbuf_drops,126
mvp_table,cell_area_um2,3521.83
mvp_table,core_area_um2,14974.6
mvp_table,die_area_um2,15659
mvp_table,excepted_endpoints,0
mvp_table,exceptions,2
mvp_table,hold_slack_ns,0.013812
mvp_table,period_ns,1.25
mvp_table,power_mw,57.1853
mvp_table,setup_slack_ns,0.059471
mvp_table,synth_cells,15049
mvp_table,timed_endpoints,21122
mvp_table,wire_length_um,233084
mvp_table-eco,bench_latency_cycles,9
mvp_table-eco,bench_lookup_rate_pct,100
mvp_table-eco,bench_train_drops,31
mvp_table-eco,bench_train_requests,1646
mvp_table-eco,bench_vbuf_drops,126
mvp_table-eco,cell_area_um2,3543.41
mvp_table-eco,core_area_um2,13037.1
mvp_table-eco,die_area_um2,13683.5
mvp_table-eco,excepted_endpoints,0
mvp_table-eco,exceptions,2
mvp_table-eco,hold_slack_ns,0.014187
mvp_table-eco,period_ns,1.25
mvp_table-eco,power_mw,57.3365
mvp_table-eco,setup_slack_ns,0.051044
mvp_table-eco,synth_cells,14847
mvp_table-eco,timed_endpoints,20962
mvp_table-eco,train_drop_ratio,0.0188335
mvp_table-eco,wire_length_um,239905
mvp_top,bench_latency_cycles,9
mvp_top,bench_lookup_rate_pct,100
mvp_top,bench_train_drops,31
mvp_top,bench_train_requests,1646
mvp_top,bench_vbuf_drops,126
mvp_top,cell_area_um2,16130.6
mvp_top,core_area_um2,105352
mvp_top,die_area_um2,106977
mvp_top,excepted_endpoints,189
mvp_top,exceptions,9
mvp_top,hold_slack_ns,0.008214
mvp_top,max_delays_ns,1.25
mvp_top,period_ns,1.25
mvp_top,power_mw,370.405
mvp_top,setup_slack_ns,0.005241
mvp_top,synth_cells,78068
mvp_top,timed_endpoints,58322
mvp_top,wire_length_um,1.84692e+06
mvp_top-eco,bench_latency_cycles,9
mvp_top-eco,bench_lookup_rate_pct,100
mvp_top-eco,bench_train_drops,31
mvp_top-eco,bench_train_requests,1646
mvp_top-eco,bench_vbuf_drops,126
mvp_top-eco,cell_area_um2,14947.2
mvp_top-eco,core_area_um2,95267.6
mvp_top-eco,die_area_um2,96812.9
mvp_top-eco,hold_slack_ns,0.0119
mvp_top-eco,period_ns,1.25
mvp_top-eco,power_mw,334.982
mvp_top-eco,setup_slack_ns,0.030551
mvp_top-eco,synth_cells,73859
mvp_top-eco,train_drop_ratio,0.0188335
mvp_top-eco,wire_length_um,1.46428e+06
