# Extraction and timing at both corners of the final layout

source [file join [file dirname [info script]] common.tcl]

open_tree_stage $db_dir/8_final.odb

set final_dir $build_dir/final
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$level.spef
foreach corner {SS FF} {
  read_spef -corner $corner $final_dir/$level.spef
}

set stage 8_final
source $flow_dir/report_timing.tcl

# The final stage's rule counts join the summary
set checks [open $report_dir/8_final_checks.txt]
set summary [open $report_dir/8_final_summary.txt a]
puts -nonewline $summary [read $checks]
close $checks
close $summary
