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
# At the 62% rule the top's own cells would fill 0.73 of the rows left to them, and its global route overflowed on
# 86,789 gcell edges or more (t03c, t03d); the streams found no room west of the quads (t03b, t03g). The core grows
# until they fill half: the first route's overflow was 18,586 edges at 0.60 (t03m), 6,558 at 0.55 (t03l) and 1,810
# at 0.50 (t03n).
set top_share 0.50
set quad_halo 1.62
set east_width 30.0
set mouth_blockage 12.0
set pin_channel_quad 4.0
set bank_channel 10.0
# Global placement keeps other cells out of a region, so the statistics region is filled nearly to the placement
# density.
set region_density 0.70
# The statistics region leaves a strip along the west edge to the skid registers of the mb_ and win_ inputs and
# their port buffers, since the 300 to 370 ps of input delay leaves no time for a wire. A region of their own kept
# the port buffers out and put them 50 um from their pins.
set skid_strip 6.0
set decoder_density 0.50

# PLACEMENT
set padded_cells {}
set place_density 0.75
# Repair at placement and after the tree once took out the buffers of two command inputs and left the ports on
# logic, which the sign-off's electrical check failed.
set port_buffer_master BUFx2_ASAP7_75t_R
set port_buffer_options [list -buffer_cell $port_buffer_master]
set keep_port_buffers 1
# Repair sized the compare unit's record gates up to the kit's DC clock gates, whose enable setup at SS is 58 to
# 114 ps against 34 to 68 ps for the plain ones, and their enables then missed by up to 35 ps (t03o). The top's
# gates keep to the plain cells, which drive up to x5.
lappend dont_use ICGx*DC_ASAP7*

# CLOCK TREE
# Leaves of 16 sinks keep the registers' clock slew under 70 ps in the crowded west, where larger clusters left
# 143 ps and the latest register 20 ps later.
set cts_options {-sink_clustering_size 16}
set block_clock_script flow/hoolock_fme12/quad_clock.tcl
set quad_delay_buffer BUFx12_ASAP7_75t_SL
set quad_clock_tolerance 12.0
# The placement estimate put the quads' pins 23 ps later than the sign-off extraction did on t03o, and the top's
# registers 2 ps earlier, so that the quads' registers came 29 ps before the top's in flat timing. The excess lies
# on the quads' 196 um wire from the root buffer, whose slew the estimate put at 126 ps, so the hanging takes off
# this much for each um of that wire (ps).
set quad_hang_excess 0.13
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
