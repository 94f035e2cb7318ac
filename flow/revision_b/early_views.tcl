source flow/common.tcl
set level_dir $::env(LEVEL_DIR)
set views $::env(VIEWS_DIR)
file mkdir $views

# The placed partition's abstract, for B's top before the partition is routed.
# Its outline, pins and macros are final from the floorplan on.
load_libraries {typical TT}
read_db $level_dir/results/3_global_place.odb
write_abstract_lef -bloat_occupied_layers $views/lea_lane.lef
set master_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
puts [format "Views: early abstract of lea_lane, %.3f um high" $master_height]
