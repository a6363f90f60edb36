# ROUTING SETTINGS OF THE SLICE
# Read by its global and detailed route stages only, so that a change here
# starts the slice again at global route.

# The first global route overflowed only beside the descriptor SRAM, so the
# block is derated less than the platform's 0.25.
set route_adjustment 0.15
