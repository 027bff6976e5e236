name,figure,value
hoolock_fme,bench_cycles_per_mb,896
hoolock_fme,bench_lanes,4
hoolock_fme,cell_area_um2,21088.8
hoolock_fme,core_area_um2,39077.2
hoolock_fme,die_area_um2,39959.4
hoolock_fme,excepted_endpoints,4
hoolock_fme,exceptions,5
hoolock_fme,hold_slack_ns,0.007379
hoolock_fme,lane_cycles_per_mb,3584
hoolock_fme,max_delays_ns,0.6734
hoolock_fme,period_ns,0.6734
hoolock_fme,power_mw,81.7159
hoolock_fme,setup_slack_ns,0.017623
hoolock_fme,synth_cells,105699
hoolock_fme,timed_endpoints,151923
hoolock_fme,wire_length_um,729489
hoolock_fme12,bench_cycles_per_mb,448
hoolock_fme12,bench_lanes,8
hoolock_fme12,cell_area_um2,14691.3
hoolock_fme12,core_area_um2,59337.7
hoolock_fme12,die_area_um2,60423.6
hoolock_fme12,excepted_endpoints,4
hoolock_fme12,exceptions,5
hoolock_fme12,hold_slack_ns,0.005685
hoolock_fme12,max_delays_ns,0.6734
hoolock_fme12,period_ns,0.6734
hoolock_fme12,power_mw,124.41
hoolock_fme12,setup_slack_ns,0.016056
hoolock_fme12,synth_cells,56209
hoolock_fme12,timed_endpoints,119964
hoolock_fme12,wire_length_um,896273
hoolock_lane_quad,bench_cycles_per_mb,448
hoolock_lane_quad,bench_lanes,8
hoolock_lane_quad,cell_area_um2,8996.98
hoolock_lane_quad,core_area_um2,11242.1
hoolock_lane_quad,die_area_um2,11729
hoolock_lane_quad,excepted_endpoints,0
hoolock_lane_quad,exceptions,1
hoolock_lane_quad,hold_slack_ns,0.013325
hoolock_lane_quad,period_ns,0.6734
hoolock_lane_quad,power_mw,25.5995
hoolock_lane_quad,setup_slack_ns,0.025901
hoolock_lane_quad,synth_cells,52970
hoolock_lane_quad,timed_endpoints,45208
hoolock_lane_quad,wire_length_um,349147
