{
 "top": "hoolock_fme",
 "files": [
  "rtl/hoolock_pkg.sv",
  "rtl/hoolock_sync.sv",
  "rtl/hoolock_reset.sv",
  "rtl/hoolock_clock_gate.sv",
  "rtl/hoolock_skid.sv",
  "rtl/hoolock_sram_256x64.sv",
  "rtl/hoolock_sram_128x64.sv",
  "rtl/hoolock_sram_256x32.sv",
  "rtl/hoolock_win_loader.sv",
  "rtl/hoolock_win_stream.sv",
  "rtl/hoolock_cur_loader.sv",
  "rtl/hoolock_cur_stream.sv",
  "rtl/hoolock_stats_divider.sv",
  "rtl/hoolock_weight_file.sv",
  "rtl/hoolock_stats.sv",
  "rtl/hoolock_interp_filter.sv",
  "rtl/hoolock_weight_mult.sv",
  "rtl/hoolock_lane_weight.sv",
  "rtl/hoolock_lane_path_a.sv",
  "rtl/hoolock_lane_path_b.sv",
  "rtl/hoolock_cost_acc.sv",
  "rtl/hoolock_lane.sv",
  "rtl/hoolock_lane_quad.sv",
  "rtl/hoolock_cmd_decoder.sv",
  "rtl/hoolock_cand_gen.sv",
  "rtl/hoolock_scheduler.sv",
  "rtl/hoolock_compare.sv",
  "rtl/hoolock_result.sv",
  "rtl/hoolock_fme.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.6734,
   "target_ns": 0.6734
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "hoolock_fme_tb",
  "files": [
   "tb/hoolock_fme_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=stalls +seed=1",
   "+test=packets",
   "+test=stats_bound",
   "+test=reset +seed=2",
   "+test=ties",
   "+test=symmetric",
   "+test=invalid",
   "+test=two_b",
   "+test=forced",
   "+test=sets +seed=3",
   "+test=reset_points +seed=5"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/hoolock_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_128x64",
  "fakeram7_256x32",
  "hoolock_lane_quad"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/hoolock_fme12/settings.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cycles_per_mb",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 },
 "defines": [
  "HOOLOCK_FME12"
 ]
}