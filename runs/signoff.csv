name,figure,value
hoolock_fme,bench_cycles_per_mb,896
hoolock_fme,bench_lanes,4
hoolock_fme,cell_area_um2,21032.1
hoolock_fme,core_area_um2,39026.5
hoolock_fme,die_area_um2,39908.1
hoolock_fme,excepted_endpoints,4
hoolock_fme,exceptions,6
hoolock_fme,hold_slack_ns,0.0042
hoolock_fme,lane_cycles_per_mb,3584
hoolock_fme,max_delays_ns,0.6734
hoolock_fme,period_ns,0.6734
hoolock_fme,power_mw,81.3673
hoolock_fme,setup_slack_ns,0.017611
hoolock_fme,synth_cells,106173
hoolock_fme,timed_endpoints,121695
hoolock_fme,wire_length_um,734385
hoolock_fme12,bench_cycles_per_mb,448
hoolock_fme12,bench_lanes,8
hoolock_fme12,cell_area_um2,14775.1
hoolock_fme12,core_area_um2,59088.4
hoolock_fme12,die_area_um2,60172.2
hoolock_fme12,excepted_endpoints,4
hoolock_fme12,exceptions,6
hoolock_fme12,hold_slack_ns,0.008756
hoolock_fme12,max_delays_ns,0.6734
hoolock_fme12,period_ns,0.6734
hoolock_fme12,power_mw,123.447
hoolock_fme12,setup_slack_ns,0.01425
hoolock_fme12,synth_cells,56376
hoolock_fme12,timed_endpoints,97615
hoolock_fme12,wire_length_um,889397
hoolock_lane_quad,bench_cycles_per_mb,448
hoolock_lane_quad,bench_lanes,8
hoolock_lane_quad,cell_area_um2,8949
hoolock_lane_quad,core_area_um2,11117.8
hoolock_lane_quad,die_area_um2,11601.3
hoolock_lane_quad,excepted_endpoints,0
hoolock_lane_quad,exceptions,2
hoolock_lane_quad,hold_slack_ns,0.013717
hoolock_lane_quad,period_ns,0.6734
hoolock_lane_quad,power_mw,25.403
hoolock_lane_quad,setup_slack_ns,0.011716
hoolock_lane_quad,synth_cells,52653
hoolock_lane_quad,timed_endpoints,36376
hoolock_lane_quad,wire_length_um,349798
