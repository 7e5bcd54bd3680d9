# Parasitics of a level from its global routes, one file a corner, for flat timing of a layout that
# cannot be extracted

source [file join [file dirname [info script]] common.tcl]

open_tree_stage $db_dir/7_1_groute.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -global_routing -spef_file $build_dir/final/${level}_estimate.spef
