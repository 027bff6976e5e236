# LEVEL
set design hoolock_fme
set func_sdc constraints/func.sdc

# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x64 fakeram7_128x64 fakeram7_256x32}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set threads 8

# CORNERS
set corners {ss tt ff}
set corner_tag {ss SS tt TT ff FF}
set setup_corner ss

# FLOORPLAN
set utilization 0.62
set aspect 1.6
set core_margin 1.08
set macro_halo 1.62
set macro_gap 0.54
set pin_channel 8.0
set pin_channel_density 50
set west_channel 18.0
set stats_channel 18.0
set pin_layer_h M4
set pin_layer_v M5
set corner_pins {clk rst_n}
set corner_span 8.0
set tap_distance 25
set east_width 32.0

# ROUTING
set min_layer M2
set max_layer M7
set clock_min_layer M4
set supply_layers {M8 M9}
set layer_adjustment 0.25
# Wall-clock seconds after which the router stops and leaves its markers, so that a route that does not converge ends.
set route_time_limit 3600

# POWER
set rail_width 0.018
set m5_strap {0.12 5.4 1.08}
set m6_strap {0.288 10.8 2.16}
set m7_strap {0.544 10.8 3.2}
set m8_strap {1.6 21.6 5.0}
set m9_strap {1.6 21.6 5.0}
set m9_gap 1.6
set macro_m5_strap {0.312 2.7 0.54}

# SCAN
set scan_chains 16
set scan_edge north
set sync_pattern {*sync.*}
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set scan_mux_master AO22x1_ASAP7_75t_L
set scan_inverter INVx2_ASAP7_75t_L

# PLACEMENT
set place_density 0.70
set place_options {}
set port_buffer_options {}
# The repairs may take a port buffer out and leave a port on logic, so every level keeps its port buffers.
set keep_port_buffers 1
set port_buffer_master BUFx2_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDFH*x4* SDFL*x4*}

# CLOCK TREE
# SLVT buffers keep the insertion delay of over 40,000 sinks under 380 ps at SS; they are about 1% of the cells.
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set cts_root BUFx24_ASAP7_75t_SL
set cts_sram_buffer BUFx4_ASAP7_75t_SL
set cts_max_skew 40
set cts_options {}
set clock_wire_layer M5
set latency_limit 380
set skew_limit 60

# REPAIR
# Setup and hold are repaired at the slow and the fast corner together, from the tree onwards.
set repair_corners {ss ff}
set hold_margin 10
# The data inputs take 8 ps more at global route (global_route.tcl).
set port_hold_margin 8
# Sign-off read the window skid's input paths 1.2 ps slower than the flow's extraction (run r15), so setup repair
# keeps 5 ps in hand.
set setup_margin 5

# FILL
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# PADDED CELLS AND PORT HOLD
set padded_cells {g_lane*.u_path_a.*}
set hold_margin_ports {rst_n win_tvalid win_tlast win_tuser win_tdata[*] mb_tvalid mb_tlast mb_tuser mb_tdata[*]
    cmd_valid cmd_data[*] res_ready scan_in[*]}

# Each level of the twelve-channel build sets its own values after these.
if {[info exists ::env(FLOW_LEVEL)] && $::env(FLOW_LEVEL) ne ""} { source flow/$::env(FLOW_LEVEL)/settings.tcl }
