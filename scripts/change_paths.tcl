# Slack of the paths through the nets that the link-quiet change made, at both corners
# usage: LEVEL=rop_backend [BUILD_ROOT=...], run in the layout tool after extraction

source flow/common.tcl

open_tree_stage $db_dir/8_final.odb
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/final/$level.spef
}

set nets [get_nets -quiet link_quiet_eco_*]
if {![llength $nets]} {
  error "change paths: the layout holds no net of the change"
}

set summary [open $report_dir/change_paths.txt w]
foreach corner {SS FF} {
  foreach {check delay} {setup max hold min} {
    set file $report_dir/change_paths_${check}_$corner.rpt
    report_checks -path_delay $delay -corner $corner -through $nets -group_path_count 10 -endpoint_path_count 1 \
      -fields {slew capacitance fanout} -digits 1 > $file
    set text [read [set handle [open $file]]]
    close $handle
    set slacks [regexp -all -inline {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text]
    if {![llength $slacks]} {
      error "change paths: no $check path through the change at $corner ($file)"
    }
    set worst [lindex $slacks 1]
    puts $summary "change_${check}_${corner}_ps $worst"
  }
}
close $summary
puts [read [set handle [open $report_dir/change_paths.txt]]]
foreach line [split [read [set handle [open $report_dir/change_paths.txt]]] \n] {
  if {[llength $line] == 2 && [lindex $line 1] < 0} {
    error "change paths: [lindex $line 0] is negative"
  }
}
