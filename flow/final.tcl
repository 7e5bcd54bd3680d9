# Final layout and netlist for hand-off

source [file join [file dirname [info script]] common.tcl]

# A level with an ECO stage finishes from its output
set routed [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "7_route"}]
open_tree_stage $db_dir/$routed.odb

filler_placement $filler_cells
global_connect
check_placement -verbose

# Routing rules and antennas on the finished layout
set violations [required_hook drc_count $report_dir/8_final_drc.rpt]
set antennas [check_antennas -report_file $report_dir/8_final_antennas.rpt]

write_stage 8_final

set final_dir $build_dir/final
file mkdir $final_dir
write_def $final_dir/$level.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $final_dir/$level.v

set checks [open $report_dir/8_final_checks.txt w]
puts $checks "drc_violations $violations"
puts $checks "antenna_violations $antennas"
close $checks
