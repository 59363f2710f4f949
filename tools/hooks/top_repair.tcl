# Repair settings of the layout tool for rslv_top

# The top's regions are sized with room, so repair may spend more area on
# the clock than the tool's default price, and goes on closing the ends
# within reach when the worst one stays missed. The settings are kept in
# the database from the floorplan on.
set_opt_config -area_per_period 20 -close_reachable 1
