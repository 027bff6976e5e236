# LEVEL
set design hoolock_fme
set func_sdc flow/hoolock_fme12/func_flow.sdc
set quad_master hoolock_lane_quad
set quad_dir build/hoolock_lane_quad
set block_lefs [list $quad_dir/views/$quad_master.lef]
set block_views [list $quad_dir/views/${quad_master}_@CORNER@.lib]
# The quads count at their synthesized cell area in the outline, not at the area of their macros.
set quad_area_report $quad_dir/synth/area.txt

# FLOORPLAN
# The quads are 58% full inside, so the utilization rule over both levels would leave the top's own cells far
# denser than the flat build's. The core grows until they fill this share of the rows left to them, below the
# flat build's 0.69 because the top must also reach all the quads' pins.
set top_utilization 0.53
set quad_halo 1.62
set corridor_width 20.0
set corridor_density 40
set east_width 30.0
set pin_channel_quad 4.0
set bank_channel 10.0
# Global placement keeps other cells out of a region, so the statistics region is filled nearly to the placement
# density.
set region_density 0.70
set decoder_density 0.35

# PLACEMENT
set padded_cells {}
set place_density 0.65

# CLOCK TREE
# Leaves of 16 sinks keep the registers' clock slew under 70 ps in the crowded west, where larger clusters left
# 143 ps and the latest register 20 ps later.
set cts_options {-sink_clustering_size 16}
set block_clock_script flow/hoolock_fme12/quad_clock.tcl
set quad_delay_buffer BUFx12_ASAP7_75t_SL
set quad_clock_tolerance 12.0
# A pin hung late is taken off the tree and hung again on a tree net within this reach (um) of the quads' own
# buffer, the nets tried in turn being those whose arrival and distance at this pace (ps a um, buffer included)
# should suit best, at the slew (ps) assumed at the pins.
set quad_hang_candidates 12
set quad_hang_reach 400.0
set quad_hang_slew 30.0
set quad_hang_pace 0.6

# SCAN
# Chain k passes through chain k of the north quad, and chain k - 8 of the south quad from 8 on.
set scan_segments {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    dict set scan_segments $chain [list u_quad_[expr {$chain / 8}] [expr {$chain % 8}]]
}
