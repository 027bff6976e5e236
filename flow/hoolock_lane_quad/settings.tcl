# LEVEL
set design hoolock_lane_quad
set func_sdc constraints/quad_func.sdc
set macro_masters {}

# FLOORPLAN
# The top stacks two quads in its core of about 180 um with a channel of 21 um between them, so the die is at most
# 79 um tall and the width follows from the cells. The quads fill their rows well above the top's average, because
# the top's own cells need the room: at 0.68 the top's streams spilled into its east strip, and 0.72 left 81% after the
# repairs at global route with no overflow and 11.7 ps of setup slack.
set die_height_limit 79.0
set utilization 0.72
set pin_layers_h {M4 M6}
set pin_layer_v M5
set pin_end_gap 1.0
set lane_pattern {g_lane\[%d\]\.u_lane\.*}
set lanes 4
set port_buffer_master BUFx2_ASAP7_75t_R
# The hold buffers of the tree and of global route raised the broadcast column by 45 points, from 50% to 95%, so
# it is placed at 35% to end near 70%.
set column_density 35
set entry_band 10.0
# One or two gcell edges of the band stayed a track over at global route at 50% with the quad at 68%, and at 40%
# with its M7 straps twice as close.
set entry_band_density 35

# POWER GRID
# At 72% the quad's own drop read 1.43% on VDD with the shared straps, over its part of 1.2%, so its M7 straps,
# which the top's mesh feeds, stand twice as close. M5 straps twice as close as well left three gcell edges of the
# broadcast's entry band a track over at global route.
set m7_strap {0.544 5.4 3.2}

# ROUTING
set supply_layers {M7}
# Every broadcast bit runs from the west column to all four strips, so about 620 broadcast nets cross each
# 12 x 8 um window at the column's east edge. With a quarter of each layer held back, and then a fifth, one or two
# gcell edges there stayed a track over at global route, whatever the column's width or the placement density.
# Detailed routing closed such a spot at 107% of its capacity with no marker.
set layer_adjustment 0.15

# SCAN
set scan_chains 8
set scan_edge south

# PLACEMENT
# The broadcast and the port hold buffers crowd the lanes' path A at the west ends of their strips, where M4 and
# M6 overflowed after repair at global route, so path A keeps a free site on each side as in the flat build.
set padded_cells {g_lane*.u_path_a.*}
# The first placement goes on from the places that the floorplan gave the lanes in their regions.
set place_options {-skip_initial_place}
# The platform's pattern *xp* also bars the delay cells HB1xp67 to HB4xp67, and hold repair then strung three or
# four BUFx2 on each broadcast input, which filled the broadcast column. The quad frees the delay cells. The port
# buffers are named, because buffer_ports would take the smallest buffer, HB1xp67.
set dont_use {*x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7*
    X*xp*_ASAP7* DFFHQx4* DFFLQx4* SDFH*x4* SDFL*x4*}
set port_buffer_options [list -buffer_cell $port_buffer_master]
# A repair at placement once took out the buffer of param[1] and left the port on a lane's logic, which the
# sign-off's port check failed.
set keep_port_buffers 1

# REPAIR
# Flat timing of both levels read hold inside a block 4 to 6 ps worse than the block alone.
set hold_margin 16
# That margin is for paths inside the quad, so the inputs keep the flat build's 18 ps in all. At 24 ps their hold
# buffers filled the broadcast column and overflowed its east edge at global route.
set port_hold_margin 2
set hold_margin_ports {rst[*] beat_valid beat_first beat_t[*] patch0[*] patch1[*] patch2[*] patch3[*] cur[*]
    param[*] best[*] scan_in[*]}
# SLVT cells with this much setup slack at global route take their RVT twins, down to the target share.
set vt_recovery_script flow/hoolock_lane_quad/vt_recovery.tcl
set vt_recovery_margin 20
set vt_recovery_target 22.5
set vt_repair_margin 12

