name,figure,value
mesquite,bench_lanes,4
mesquite,bench_latency_cycles,96
mesquite,bench_update_cycles,160
mesquite,cell_area_um2,7446.27
mesquite,core_area_um2,21790.2
mesquite,die_area_um2,23111.5
mesquite,die_aspect,1.49306
mesquite,excepted_endpoints,6270
mesquite,exceptions,37
mesquite,hold_slack_ns,0.005193
mesquite,max_delays_ns,9.5
mesquite,period_ns,1.25
mesquite,power_mw,48.1762
mesquite,setup_slack_ns,0
mesquite,synth_cells,52793
mesquite,timed_endpoints,43260
mesquite,update_period_budget,192
mesquite,wire_length_um,329244
mesquite_eco2,bench_lanes,4
mesquite_eco2,bench_latency_cycles,96
mesquite_eco2,bench_update_cycles,160
mesquite_eco2,cell_area_um2,7446.27
mesquite_eco2,core_area_um2,21790.2
mesquite_eco2,die_area_um2,23111.5
mesquite_eco2,die_aspect,1.49306
mesquite_eco2,excepted_endpoints,6270
mesquite_eco2,exceptions,37
mesquite_eco2,hold_slack_ns,0.005193
mesquite_eco2,max_delays_ns,9.5
mesquite_eco2,period_ns,1.25
mesquite_eco2,power_mw,48.1763
mesquite_eco2,setup_slack_ns,0
mesquite_eco2,synth_cells,53083
mesquite_eco2,timed_endpoints,43260
mesquite_eco2,update_period_budget,192
mesquite_eco2,wire_length_um,329387
