# REPAIR LIMITS
# The flow repairs to these from placement on, so that the buffers are placed
# and routed with the rest. Sign-off judges the library's 320 ps. In run T15,
# repair on wires estimated too short left 2,557 pins over it.
set_max_transition 250 [current_design]
set_max_fanout 20 [current_design]
