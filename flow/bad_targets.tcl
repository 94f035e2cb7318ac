source flow/common.tcl

load_libraries {typical TT}
read_db $::env(DATABASE)

# One cross-trigger output moves from the east edge to the west edge, inside
# the side pin window, so that only its side is wrong.
set blocked [strap_intervals M4]
place_edge_pin {xtrig_out[0]} M4 W [free_track M4 [ord::microns_to_dbu 100.0] $blocked]
write_db $::env(BAD_DATABASE)
