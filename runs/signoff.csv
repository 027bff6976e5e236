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
