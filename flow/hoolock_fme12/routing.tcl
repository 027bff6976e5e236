# The first pass routes the top through its global-route overflow, with the router stopped after 25 minutes, so
# that the level reaches a GDS and its sign-off run while the channel's congestion is open.
set groute_options {-allow_congestion}
set route_time_limit 1500
# Global routing repairs only hold. With the repair of slews and setup as well, the second route put the new
# buffers where the first had crowded, and its overflow rose from 16,303 gcell edges to 95,732 (setup from -127.0 to
# -346.7 ps); keeping the first routes and routing only the touched nets again left 145,363.
set groute_repairs {hold}
