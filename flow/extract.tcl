# Timing at both corners of the final layout, on the extraction of flow/extract_rcx.tcl

source [file join [file dirname [info script]] common.tcl]

open_tree_stage $db_dir/8_final.odb

foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/final/$level.spef
}
rebase_budgets

set stage 8_final
source $flow_dir/report_timing.tcl

# The final stage's rule counts join the summary
set checks [open $report_dir/8_final_checks.txt]
set summary [open $report_dir/8_final_summary.txt a]
puts -nonewline $summary [read $checks]
close $checks
close $summary
