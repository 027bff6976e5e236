rtl/hoolock_pkg.sv
rtl/hoolock_sync.sv
rtl/hoolock_reset.sv
rtl/hoolock_clock_gate.sv
rtl/hoolock_skid.sv
rtl/hoolock_sram_256x64.sv
rtl/hoolock_sram_128x64.sv
rtl/hoolock_sram_256x32.sv
rtl/hoolock_win_loader.sv
rtl/hoolock_win_stream.sv
rtl/hoolock_cur_loader.sv
rtl/hoolock_cur_stream.sv
rtl/hoolock_stats_divider.sv
rtl/hoolock_weight_file.sv
rtl/hoolock_stats.sv
rtl/hoolock_interp_filter.sv
rtl/hoolock_weight_mult.sv
rtl/hoolock_lane_weight.sv
rtl/hoolock_lane_path_a.sv
rtl/hoolock_lane_path_b.sv
rtl/hoolock_cost_acc.sv
rtl/hoolock_lane.sv
rtl/hoolock_cmd_decoder.sv
rtl/hoolock_cand_gen.sv
rtl/hoolock_scheduler.sv
rtl/hoolock_compare.sv
rtl/hoolock_result.sv
rtl/hoolock_fme.sv
