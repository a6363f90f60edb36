# ROUTING SETTINGS OF THE SLICE
# Read by its global and detailed route stages only, so that a change here
# starts the slice again at global route.

# The first global route overflowed only beside the descriptor SRAM, so the
# block is derated less than the platform's 0.25.
set route_adjustment 0.15

# The synchronous reset from rst_n fans out through buffers that placement
# gave up to 48 loads each. Its long last nets missed
# setup by up to 35 ps after the detailed route (twelfth build), where VT
# swaps can no longer help. With 16 loads a net the repair after global route
# took the worst slack at global route from -16.6 to -3.9 ps on the same tree
# (24 loads gave -4.2 ps).
set route_max_fanout 16
