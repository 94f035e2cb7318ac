# REPAIR LIMITS
# The flow repairs to these from placement on, so that the buffers are placed
# and routed with the rest. Sign-off judges the library's 320 ps. In run L10,
# data nets of fanout 16 that were left to the last repair round reached 430 ps.
set_max_transition 250 [current_design]
set_max_fanout 20 [current_design]
