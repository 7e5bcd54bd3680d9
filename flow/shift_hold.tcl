# Hold repair in the scan shift mode, whose scan port paths the functional constraints hold constant

source [file join [file dirname [info script]] common.tcl]

open_tree_stage $db_dir/6_2_repair.odb $::env(SHIFT_SDC)
hook repair_settings
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

estimate_parasitics -placement
rebase_budgets
repair_hold $hold_margin
legalize
check_placement -verbose

write_stage 6_cts

estimate_parasitics -placement
report_worst_slack -min > $report_dir/6_cts_shift_hold.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report_dir/6_cts_shift_hold.rpt
