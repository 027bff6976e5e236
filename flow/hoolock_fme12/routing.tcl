# The first pass routes the top through its global-route overflow, with the router stopped after 25 minutes, so
# that the level reaches a GDS and its sign-off run while the channel's congestion is open.
set groute_options {-allow_congestion}
set route_time_limit 1500
