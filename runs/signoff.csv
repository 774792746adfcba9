name,figure,value
syncache,bench_latency_cycles,14
syncache,bench_rx_per_kcycle,1000
syncache,bench_window_end_ns,7243
syncache,bench_window_start_ns,3243
syncache,cell_area_um2,8225.07
syncache,core_area_um2,442719
syncache,die_area_um2,449362
syncache,excepted_endpoints,1486
syncache,exceptions,20
syncache,hold_slack_ns,0.016455
syncache,max_delays_ns,1
syncache,period_ns,1
syncache,power_mw,592.818
syncache,setup_slack_ns,0.033367
syncache,synth_cells,36211
syncache,timed_endpoints,63510
syncache,wire_length_um,1.98093e+06
syncache_shard,bench_latency_cycles,14
syncache_shard,bench_rx_per_kcycle,1000
syncache_shard,bench_window_end_ns,7243
syncache_shard,bench_window_start_ns,3243
syncache_shard,cell_area_um2,3995.74
syncache_shard,core_area_um2,34105.1
syncache_shard,die_area_um2,34955.8
syncache_shard,excepted_endpoints,0
syncache_shard,exceptions,2
syncache_shard,hold_slack_ns,0.01047
syncache_shard,period_ns,1
syncache_shard,power_mw,71.8655
syncache_shard,setup_slack_ns,0.101532
syncache_shard,synth_cells,17740
syncache_shard,timed_endpoints,39406
syncache_shard,wire_length_um,314699
syncache_shard_eco,bench_latency_cycles,14
syncache_shard_eco,bench_rx_per_kcycle,1000
syncache_shard_eco,bench_window_end_ns,7243
syncache_shard_eco,bench_window_start_ns,3243
syncache_shard_eco,cell_area_um2,4043.28
syncache_shard_eco,core_area_um2,34105.1
syncache_shard_eco,die_area_um2,34955.8
syncache_shard_eco,excepted_endpoints,0
syncache_shard_eco,exceptions,2
syncache_shard_eco,hold_slack_ns,0.010057
syncache_shard_eco,period_ns,1
syncache_shard_eco,power_mw,71.8925
syncache_shard_eco,setup_slack_ns,0.026062
syncache_shard_eco,synth_cells,17529
syncache_shard_eco,timed_endpoints,39411
syncache_shard_eco,wire_length_um,324199
