# Stage reports behind the clock tree

set counts {R 0 L 0 SL 0}
set logic_count 0
set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  dict incr counts $flavor
  incr logic_count
}
set core [[block] getCoreArea]
set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - [macro_keepout_area $macro_halo]}]

set summary [open $report_dir/${stage}_summary.txt w]
puts $summary "level $level"
puts $summary "stage $stage"
puts $summary "cells $logic_count"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "utilization_pct [format %.1f [expr {100.0 * $cell_area / $free_area}]]"
puts $summary "slvt_pct [format %.1f [expr {100.0 * [dict get $counts SL] / max(1, $logic_count)}]]"
puts $summary "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"
# The timer's own call for one corner answers in seconds.
foreach corner {SS FF} {
  set slack [sta::worst_slack_scene [sta::find_corner $corner] min]
  puts $summary "hold_wns_${corner}_ps [format %.1f [expr {$slack * 1e12}]]"
}
close $summary

report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $report_dir/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $report_dir/${stage}_hold.rpt
report_clock_skew -setup -digits 1 > $report_dir/${stage}_skew.rpt
report_clock_skew -hold -digits 1 >> $report_dir/${stage}_skew.rpt
report_tns > $report_dir/${stage}_tns.rpt
report_worst_slack -max >> $report_dir/${stage}_tns.rpt
report_worst_slack -min >> $report_dir/${stage}_tns.rpt
check_setup -verbose > $report_dir/${stage}_check_setup.rpt
