# Final: fillers, extraction, timing at both corners, DRC count, and the hand-off files

source [file join [file dirname [info script]] common.tcl]

open_tree_stage $db_dir/7_route.odb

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

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$level.spef
foreach corner {SS FF} {
  read_spef -corner $corner $final_dir/$level.spef
}

set stage 8_final
source $flow_dir/report_timing.tcl
set summary [open $report_dir/8_final_summary.txt a]
puts $summary "drc_violations $violations"
puts $summary "antenna_violations $antennas"
close $summary
