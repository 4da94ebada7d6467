name,figure,value
mvp_table,bench_latency_cycles,9
mvp_table,bench_lookup_rate_pct,100
mvp_table,bench_vbuf_drops,124
mvp_table,cell_area_um2,2356.59
mvp_table,core_area_um2,13037.1
mvp_table,die_area_um2,13683.5
mvp_table,excepted_endpoints,0
mvp_table,exceptions,2
mvp_table,hold_slack_ns,0.014262
mvp_table,period_ns,1.25
mvp_table,power_mw,57.0508
mvp_table,setup_slack_ns,0.068242
mvp_table,synth_cells,10501
mvp_table,timed_endpoints,14190
mvp_table,wire_length_um,190926
mvp_top,bench_latency_cycles,9
mvp_top,bench_lookup_rate_pct,100
mvp_top,bench_vbuf_drops,124
mvp_top,cell_area_um2,14947.2
mvp_top,core_area_um2,95267.6
mvp_top,die_area_um2,96812.9
mvp_top,hold_slack_ns,0.0119
mvp_top,period_ns,1.25
mvp_top,power_mw,333.884
mvp_top,setup_slack_ns,0.030551
mvp_top,synth_cells,73859
mvp_top,wire_length_um,1.46428e+06
