# Repair behind the clock tree, with port delays that count from the tree's mean arrival

source [file join [file dirname [info script]] common.tcl]

open_tree_stage $db_dir/6_1_cts.odb
hook repair_settings
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# Scan chains in order of clock arrival, latest first, so that no hop needs padding for skew
source $flow_dir/scan_order.tcl
order_scan_chains 5.0 [expr {[info exists scan_in_minimum] ? $scan_in_minimum : 0.0}]

estimate_parasitics -placement
rebase_budgets
repair_setup_hold $setup_margin $hold_margin {*}[expr {[info exists tree_setup_repair_args] ? $tree_setup_repair_args : {}}]
legalize
check_placement -verbose

write_stage 6_2_repair

estimate_parasitics -placement
set stage 6_cts
source $flow_dir/report_timing.tcl
