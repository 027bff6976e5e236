# The first pass routes the top through its global-route overflow, with the router stopped after 25 minutes, so
# that the level reaches a GDS and its sign-off run while the channel's congestion is open.
set groute_options {-allow_congestion}
set route_time_limit 1500
# Global routing repairs only hold. With the repair of slews and setup as well, the second route put the new
# buffers where the first had crowded, and its overflow rose from 16,303 gcell edges to 95,732 (setup from -127.0 to
# -346.7 ps); keeping the first routes and routing only the touched nets again left 145,363.
set groute_repairs {hold}

# ECO
# The last setup misses of the routed top lie on long buffered wires (the bests into u_quad_1, the candidate
# generator's inputs) and behind the compare unit's clock gates, which global routing's repair could not reach
# without raising the overflow. They are repaired on the routed, extracted design.
set eco_script flow/eco.tcl
set eco_setup_margin 16
set eco_buffer_percent 2
set eco_area_per_period 20
