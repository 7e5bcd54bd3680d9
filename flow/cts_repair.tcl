# Repair behind the clock tree, with port delays that count from the tree's mean arrival

source [file join [file dirname [info script]] common.tcl]

open_tree_stage $db_dir/6_1_cts.odb
hook repair_settings
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
legalize
check_placement -verbose

write_stage 6_2_repair

estimate_parasitics -placement
set stage 6_cts
source $flow_dir/report_timing.tcl
