name,figure,value
fte_shard,bench_cycles,7081
fte_shard,bench_lookup_latency_cycles,11
fte_shard,bench_ops_per_cycle,1.653
fte_shard,cell_area_um2,2616.66
fte_shard,core_area_um2,15992.8
fte_shard,die_area_um2,16598.4
fte_shard,excepted_endpoints,0
fte_shard,exceptions,4
fte_shard,hold_slack_ns,0.008543
fte_shard,period_ns,0.909
fte_shard,power_mw,37.9942
fte_shard,setup_slack_ns,0.101881
fte_shard,synth_cells,12077
fte_shard,timed_endpoints,17536
fte_shard,wire_length_um,153651
fte_shard_1g2,bench_cycles,7321
fte_shard_1g2,bench_lookup_latency_cycles,11
fte_shard_1g2,bench_ops_per_cycle,1.653
fte_shard_1g2,cell_area_um2,2600.08
fte_shard_1g2,core_area_um2,15992.8
fte_shard_1g2,die_area_um2,16598.4
fte_shard_1g2,excepted_endpoints,0
fte_shard_1g2,exceptions,4
fte_shard_1g2,hold_slack_ns,0.009044
fte_shard_1g2,period_ns,0.833
fte_shard_1g2,power_mw,41.3709
fte_shard_1g2,setup_slack_ns,0.035705
fte_shard_1g2,synth_cells,12092
fte_shard_1g2,timed_endpoints,17536
fte_shard_1g2,wire_length_um,153670
fte_shard_eco,bench_cycles,7081
fte_shard_eco,bench_lookup_latency_cycles,11
fte_shard_eco,bench_ops_per_cycle,1.653
fte_shard_eco,cell_area_um2,2616.75
fte_shard_eco,cells_changed,37
fte_shard_eco,core_area_um2,15992.8
fte_shard_eco,die_area_um2,16598.4
fte_shard_eco,excepted_endpoints,0
fte_shard_eco,exceptions,4
fte_shard_eco,hold_slack_ns,0.00827
fte_shard_eco,period_ns,0.909
fte_shard_eco,power_mw,37.9952
fte_shard_eco,setup_slack_ns,0.101547
fte_shard_eco,synth_cells,12496
fte_shard_eco,timed_endpoints,17536
fte_shard_eco,wire_length_um,153871
fte_shard_lp,bench_cycles,7081
fte_shard_lp,bench_lookup_latency_cycles,11
fte_shard_lp,bench_ops_per_cycle,1.653
fte_shard_lp,cell_area_um2,2582.45
fte_shard_lp,core_area_um2,15992.8
fte_shard_lp,die_area_um2,16598.4
fte_shard_lp,excepted_endpoints,0
fte_shard_lp,exceptions,4
fte_shard_lp,hold_slack_ns,0.004081
fte_shard_lp,period_ns,0.909
fte_shard_lp,power_mw,27.8472
fte_shard_lp,setup_slack_ns,0.120026
fte_shard_lp,synth_cells,12548
fte_shard_lp,timed_endpoints,17574
fte_shard_lp,wire_length_um,153911
fte_shard_pair,bench_cycles,7081
fte_shard_pair,bench_lookup_latency_cycles,11
fte_shard_pair,bench_ops_per_cycle,1.653
fte_shard_pair,cell_area_um2,2658.6
fte_shard_pair,core_area_um2,15992.8
fte_shard_pair,die_area_um2,16598.4
fte_shard_pair,excepted_endpoints,0
fte_shard_pair,exceptions,4
fte_shard_pair,hold_slack_ns,0.012131
fte_shard_pair,period_ns,0.909
fte_shard_pair,power_mw,26.1444
fte_shard_pair,setup_slack_ns,0.112117
fte_shard_pair,synth_cells,13272
fte_shard_pair,timed_endpoints,18562
fte_shard_pair,wire_length_um,154678
fte_shard_spare,bench_cycles,7081
fte_shard_spare,bench_lookup_latency_cycles,11
fte_shard_spare,bench_ops_per_cycle,1.653
fte_shard_spare,cell_area_um2,2648.5
fte_shard_spare,core_area_um2,15992.8
fte_shard_spare,die_area_um2,16598.4
fte_shard_spare,excepted_endpoints,0
fte_shard_spare,exceptions,4
fte_shard_spare,hold_slack_ns,0.005971
fte_shard_spare,period_ns,0.909
fte_shard_spare,power_mw,38.1428
fte_shard_spare,setup_slack_ns,0.116148
fte_shard_spare,synth_cells,12077
fte_shard_spare,timed_endpoints,17564
fte_shard_spare,wire_length_um,155584
fte_shard_spare_eco,bench_cycles,7081
fte_shard_spare_eco,bench_lookup_latency_cycles,11
fte_shard_spare_eco,bench_ops_per_cycle,1.653
fte_shard_spare_eco,cell_area_um2,2648.5
fte_shard_spare_eco,cells_changed,0
fte_shard_spare_eco,core_area_um2,15992.8
fte_shard_spare_eco,die_area_um2,16598.4
fte_shard_spare_eco,excepted_endpoints,0
fte_shard_spare_eco,exceptions,4
fte_shard_spare_eco,hold_slack_ns,0.005367
fte_shard_spare_eco,period_ns,0.909
fte_shard_spare_eco,power_mw,38.1456
fte_shard_spare_eco,setup_slack_ns,0.0678
fte_shard_spare_eco,synth_cells,12496
fte_shard_spare_eco,timed_endpoints,17564
fte_shard_spare_eco,wire_length_um,156330
fte_top,bench_cycles,7081
fte_top,bench_lookup_latency_cycles,11
fte_top,bench_ops_per_cycle,1.653
fte_top,cell_area_um2,3704.44
fte_top,core_area_um2,87059.4
fte_top,die_area_um2,88413
fte_top,excepted_endpoints,236
fte_top,exceptions,20
fte_top,hold_slack_ns,0.010902
fte_top,max_delays_ns,12.909
fte_top,period_ns,0.909
fte_top,power_mw,159.403
fte_top,setup_slack_ns,0.03939
fte_top,synth_cells,15418
fte_top,timed_endpoints,26770
fte_top,wire_length_um,279366
fte_top_1g2,bench_cycles,7321
fte_top_1g2,bench_lookup_latency_cycles,11
fte_top_1g2,bench_ops_per_cycle,1.653
fte_top_1g2,cell_area_um2,3687.09
fte_top_1g2,core_area_um2,87059.4
fte_top_1g2,die_area_um2,88413
fte_top_1g2,excepted_endpoints,236
fte_top_1g2,exceptions,20
fte_top_1g2,hold_slack_ns,0.009439
fte_top_1g2,max_delays_ns,12.833
fte_top_1g2,period_ns,0.833
fte_top_1g2,power_mw,173.187
fte_top_1g2,setup_slack_ns,0.032621
fte_top_1g2,synth_cells,15565
fte_top_1g2,timed_endpoints,26770
fte_top_1g2,wire_length_um,275814
fte_top_eco,bench_cycles,7081
fte_top_eco,bench_lookup_latency_cycles,11
fte_top_eco,bench_ops_per_cycle,1.653
fte_top_eco,cell_area_um2,3704.44
fte_top_eco,core_area_um2,87059.4
fte_top_eco,die_area_um2,88413
fte_top_eco,excepted_endpoints,236
fte_top_eco,exceptions,20
fte_top_eco,hold_slack_ns,0.010902
fte_top_eco,max_delays_ns,12.909
fte_top_eco,period_ns,0.909
fte_top_eco,power_mw,159.407
fte_top_eco,setup_slack_ns,0.03939
fte_top_eco,synth_cells,15418
fte_top_eco,timed_endpoints,26770
fte_top_eco,wire_length_um,279366
fte_top_lp,bench_cycles,7081
fte_top_lp,bench_lookup_latency_cycles,11
fte_top_lp,bench_ops_per_cycle,1.653
fte_top_lp,cell_area_um2,3704.44
fte_top_lp,core_area_um2,87059.4
fte_top_lp,die_area_um2,88413
fte_top_lp,excepted_endpoints,236
fte_top_lp,exceptions,20
fte_top_lp,hold_slack_ns,0.010902
fte_top_lp,max_delays_ns,12.909
fte_top_lp,period_ns,0.909
fte_top_lp,power_mw,118.839
fte_top_lp,setup_slack_ns,0.03939
fte_top_lp,synth_cells,15418
fte_top_lp,timed_endpoints,26770
fte_top_lp,wire_length_um,279366
fte_top_pair,bench_cycles,7081
fte_top_pair,bench_lookup_latency_cycles,11
fte_top_pair,bench_ops_per_cycle,1.653
fte_top_pair,cell_area_um2,3704.44
fte_top_pair,core_area_um2,87059.4
fte_top_pair,die_area_um2,88413
fte_top_pair,excepted_endpoints,236
fte_top_pair,exceptions,20
fte_top_pair,hold_slack_ns,0.010902
fte_top_pair,max_delays_ns,12.909
fte_top_pair,period_ns,0.909
fte_top_pair,power_mw,112.024
fte_top_pair,setup_slack_ns,0.03939
fte_top_pair,synth_cells,15418
fte_top_pair,timed_endpoints,26770
fte_top_pair,wire_length_um,279366
fte_top_spare,bench_cycles,7081
fte_top_spare,bench_lookup_latency_cycles,11
fte_top_spare,bench_ops_per_cycle,1.653
fte_top_spare,cell_area_um2,3704.44
fte_top_spare,core_area_um2,87059.4
fte_top_spare,die_area_um2,88413
fte_top_spare,excepted_endpoints,236
fte_top_spare,exceptions,20
fte_top_spare,hold_slack_ns,0.010902
fte_top_spare,max_delays_ns,12.909
fte_top_spare,period_ns,0.909
fte_top_spare,power_mw,160.005
fte_top_spare,setup_slack_ns,0.03939
fte_top_spare,synth_cells,15418
fte_top_spare,timed_endpoints,26770
fte_top_spare,wire_length_um,279366
fte_top_spare_eco,bench_cycles,7081
fte_top_spare_eco,bench_lookup_latency_cycles,11
fte_top_spare_eco,bench_ops_per_cycle,1.653
fte_top_spare_eco,cell_area_um2,3704.44
fte_top_spare_eco,core_area_um2,87059.4
fte_top_spare_eco,die_area_um2,88413
fte_top_spare_eco,excepted_endpoints,236
fte_top_spare_eco,exceptions,20
fte_top_spare_eco,hold_slack_ns,0.010902
fte_top_spare_eco,max_delays_ns,12.909
fte_top_spare_eco,period_ns,0.909
fte_top_spare_eco,power_mw,160.016
fte_top_spare_eco,setup_slack_ns,0.03939
fte_top_spare_eco,synth_cells,15418
fte_top_spare_eco,timed_endpoints,26770
fte_top_spare_eco,wire_length_um,279366
