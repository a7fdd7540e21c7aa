# Router settings for the repair stages

# Price a point of the period at up to 20 points of area
# Left at its default, setup repair on the routed top stopped 43 ps short, judging that further
# steps cost more area than the period was worth (RSZ-9933).
set_opt_config -area_per_period 20

# Keep a buffer on every port
# Sign-off asks for a buffer between each port and the logic behind it.
set_opt_config -keep_port_buffers 1
