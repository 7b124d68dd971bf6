name,figure,value
price_index,bench_cycles,13890
price_index,bench_cycles_per_update,4
price_index,bench_latency_cycles,20
price_index,bench_window_end_ns,17205.5
price_index,bench_window_start_ns,2311.1
price_index,cell_area_um2,3607.7
price_index,core_area_um2,46727
price_index,die_area_um2,48653.5
price_index,excepted_endpoints,0
price_index,exceptions,4
price_index,hold_slack_ns,0.012566
price_index,latency_spread_cycles,0
price_index,period_ns,1.2412
price_index,power_mw,144.651
price_index,setup_slack_ns,0.080491
price_index,synth_cells,17618
price_index,timed_endpoints,23590
price_index,wire_length_um,405339
price_index_1g,bench_cycles,13890
price_index_1g,bench_cycles_per_update,4
price_index_1g,bench_latency_cycles,20
price_index_1g,bench_window_end_ns,13862
price_index_1g,bench_window_start_ns,1862
price_index_1g,cell_area_um2,3579.14
price_index_1g,core_area_um2,46727
price_index_1g,die_area_um2,48653.5
price_index_1g,excepted_endpoints,0
price_index_1g,exceptions,4
price_index_1g,hold_slack_ns,0.010309
price_index_1g,latency_spread_cycles,0
price_index_1g,period_ns,1
price_index_1g,power_mw,179.006
price_index_1g,setup_slack_ns,0.054369
price_index_1g,synth_cells,17574
price_index_1g,timed_endpoints,23596
price_index_1g,wire_length_um,416703
price_index_1g_lp,bench_cycles,13890
price_index_1g_lp,bench_cycles_per_update,4
price_index_1g_lp,bench_latency_cycles,20
price_index_1g_lp,bench_window_end_ns,13862
price_index_1g_lp,bench_window_start_ns,1862
price_index_1g_lp,cell_area_um2,3511.99
price_index_1g_lp,core_area_um2,46727
price_index_1g_lp,die_area_um2,48653.5
price_index_1g_lp,excepted_endpoints,0
price_index_1g_lp,exceptions,4
price_index_1g_lp,hold_slack_ns,0.012669
price_index_1g_lp,latency_spread_cycles,0
price_index_1g_lp,period_ns,1
price_index_1g_lp,power_mw,123.849
price_index_1g_lp,setup_slack_ns,0.03954
price_index_1g_lp,synth_cells,17645
price_index_1g_lp,timed_endpoints,21015
price_index_1g_lp,wire_length_um,404039
price_index_compact,bench_cycles,13890
price_index_compact,bench_cycles_per_update,4
price_index_compact,bench_latency_cycles,20
price_index_compact,bench_window_end_ns,17205.5
price_index_compact,bench_window_start_ns,2311.1
price_index_compact,cell_area_um2,3558.85
price_index_compact,core_area_um2,39665.3
price_index_compact,die_area_um2,41418.2
price_index_compact,excepted_endpoints,0
price_index_compact,exceptions,4
price_index_compact,hold_slack_ns,0.012676
price_index_compact,latency_spread_cycles,0
price_index_compact,period_ns,1.2412
price_index_compact,power_mw,144.49
price_index_compact,setup_slack_ns,0.072349
price_index_compact,synth_cells,17611
price_index_compact,timed_endpoints,23588
price_index_compact,wire_length_um,393249
price_index_eco1,bench_cycles,13890
price_index_eco1,bench_cycles_per_update,4
price_index_eco1,bench_latency_cycles,20
price_index_eco1,bench_window_end_ns,17205.5
price_index_eco1,bench_window_start_ns,2311.1
price_index_eco1,cell_area_um2,3607.7
price_index_eco1,core_area_um2,46727
price_index_eco1,die_area_um2,48653.5
price_index_eco1,excepted_endpoints,0
price_index_eco1,exceptions,4
price_index_eco1,hold_slack_ns,0.013098
price_index_eco1,latency_spread_cycles,0
price_index_eco1,period_ns,1.2412
price_index_eco1,power_mw,144.654
price_index_eco1,setup_slack_ns,0.080491
price_index_eco1,synth_cells,17611
price_index_eco1,timed_endpoints,23594
price_index_eco1,wire_length_um,405432
price_index_lp,bench_cycles,13890
price_index_lp,bench_cycles_per_update,4
price_index_lp,bench_latency_cycles,20
price_index_lp,bench_window_end_ns,17205.5
price_index_lp,bench_window_start_ns,2311.1
price_index_lp,cell_area_um2,3551.8
price_index_lp,core_area_um2,46727
price_index_lp,die_area_um2,48653.5
price_index_lp,excepted_endpoints,0
price_index_lp,exceptions,4
price_index_lp,hold_slack_ns,0.016133
price_index_lp,latency_spread_cycles,0
price_index_lp,period_ns,1.2412
price_index_lp,power_mw,100.241
price_index_lp,setup_slack_ns,0.082133
price_index_lp,synth_cells,17431
price_index_lp,timed_endpoints,21017
price_index_lp,wire_length_um,407240
