name,figure,value
fte_shard,bench_cycles,7081
fte_shard,bench_lookup_latency_cycles,11
fte_shard,bench_ops_per_cycle,1.653
fte_shard,cell_area_um2,2591.25
fte_shard,core_area_um2,16317.9
fte_shard,die_area_um2,16928
fte_shard,excepted_endpoints,0
fte_shard,exceptions,4
fte_shard,hold_slack_ns,0.008613
fte_shard,period_ns,0.909
fte_shard,power_mw,37.9738
fte_shard,setup_slack_ns,0.085841
fte_shard,synth_cells,12077
fte_shard,timed_endpoints,17536
fte_shard,wire_length_um,152018
fte_shard_eco,bench_cycles,7081
fte_shard_eco,bench_lookup_latency_cycles,11
fte_shard_eco,bench_ops_per_cycle,1.653
fte_shard_eco,cell_area_um2,2591.35
fte_shard_eco,core_area_um2,16317.9
fte_shard_eco,die_area_um2,16928
fte_shard_eco,excepted_endpoints,0
fte_shard_eco,exceptions,4
fte_shard_eco,hold_slack_ns,0.008614
fte_shard_eco,period_ns,0.909
fte_shard_eco,power_mw,37.9751
fte_shard_eco,setup_slack_ns,0.084371
fte_shard_eco,synth_cells,12496
fte_shard_eco,timed_endpoints,17536
fte_shard_eco,wire_length_um,152219
fte_top,bench_cycles,7081
fte_top,bench_lookup_latency_cycles,11
fte_top,bench_ops_per_cycle,1.653
fte_top,cell_area_um2,3728.43
fte_top,core_area_um2,88541.5
fte_top,die_area_um2,89906.5
fte_top,excepted_endpoints,236
fte_top,exceptions,20
fte_top,hold_slack_ns,0.011796
fte_top,max_delays_ns,12.909
fte_top,period_ns,0.909
fte_top,power_mw,159.917
fte_top,setup_slack_ns,0.050067
fte_top,synth_cells,15427
fte_top,timed_endpoints,26770
fte_top,wire_length_um,280061
fte_top_eco,bench_cycles,7081
fte_top_eco,bench_lookup_latency_cycles,11
fte_top_eco,bench_ops_per_cycle,1.653
fte_top_eco,cell_area_um2,3728.43
fte_top_eco,core_area_um2,88541.5
fte_top_eco,die_area_um2,89906.5
fte_top_eco,excepted_endpoints,236
fte_top_eco,exceptions,20
fte_top_eco,hold_slack_ns,0.011796
fte_top_eco,max_delays_ns,12.909
fte_top_eco,period_ns,0.909
fte_top_eco,power_mw,159.922
fte_top_eco,setup_slack_ns,0.050067
fte_top_eco,synth_cells,15427
fte_top_eco,timed_endpoints,26770
fte_top_eco,wire_length_um,280061
