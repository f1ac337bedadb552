# The default price of area stops setup repair about 40 ps short of the clock with half
# the core free, so area is priced lower and the ends within reach are still closed.
set_opt_config -area_per_period 10 -close_reachable 1
