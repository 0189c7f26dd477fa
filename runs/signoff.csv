name,figure,value
mesquite,bench_lanes,4
mesquite,bench_latency_cycles,96
mesquite,bench_update_cycles,160
mesquite,cell_area_um2,7530.05
mesquite,core_area_um2,21790.2
mesquite,die_area_um2,23111.5
mesquite,die_aspect,1.49306
mesquite,excepted_endpoints,7010
mesquite,exceptions,37
mesquite,hold_slack_ns,0.005059
mesquite,max_delays_ns,9.5
mesquite,period_ns,1.25
mesquite,power_mw,27.5833
mesquite,setup_slack_ns,0
mesquite,synth_cells,51287
mesquite,timed_endpoints,44767
mesquite,update_period_budget,192
mesquite,wire_length_um,312945
