name,figure,value
mesquite,bench_lanes,4
mesquite,bench_latency_cycles,96
mesquite,bench_update_cycles,160
mesquite,cell_area_um2,7328.21
mesquite,core_area_um2,21790.2
mesquite,die_area_um2,23111.5
mesquite,die_aspect,1.49306
mesquite,excepted_endpoints,6270
mesquite,exceptions,37
mesquite,hold_slack_ns,0.005254
mesquite,max_delays_ns,9.5
mesquite,period_ns,1.25
mesquite,power_mw,47.9797
mesquite,setup_slack_ns,0
mesquite,synth_cells,52400
mesquite,timed_endpoints,43260
mesquite,update_period_budget,192
mesquite,wire_length_um,327800
mesquite_eco1,bench_lanes,4
mesquite_eco1,bench_latency_cycles,96
mesquite_eco1,bench_update_cycles,160
mesquite_eco1,cell_area_um2,7338.08
mesquite_eco1,core_area_um2,21790.2
mesquite_eco1,die_area_um2,23111.5
mesquite_eco1,die_aspect,1.49306
mesquite_eco1,excepted_endpoints,6274
mesquite_eco1,exceptions,37
mesquite_eco1,hold_slack_ns,0.005254
mesquite_eco1,max_delays_ns,9.5
mesquite_eco1,period_ns,1.25
mesquite_eco1,power_mw,47.9804
mesquite_eco1,setup_slack_ns,0
mesquite_eco1,synth_cells,52860
mesquite_eco1,timed_endpoints,43262
mesquite_eco1,update_period_budget,192
mesquite_eco1,wire_length_um,328616
