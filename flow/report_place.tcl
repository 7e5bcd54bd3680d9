# Placement reports

# Cell counts by flavor, without taps and fill
set counts {R 0 L 0 SL 0}
set logic_count 0
set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] ne "CORE"} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} continue
  dict incr counts $flavor
  incr logic_count
}

set core [[block] getCoreArea]
set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - [macro_keepout_area $macro_halo]}]

# Largest fanout left on the scan enable
set scan_enable_buffers 0
set scan_enable_fanout 0
set pending [list [[[block] findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      incr scan_enable_buffers
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  set scan_enable_fanout [expr {max($scan_enable_fanout, $loads)}]
}

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]

set summary [open $report_dir/place_summary.txt w]
puts $summary "level $level"
puts $summary "core_um [format {%.3f %.3f} [microns [$core dx]] [microns [$core dy]]]"
puts $summary "die_um [format {%.3f %.3f} [microns [[[block] getDieArea] dx]] [microns [[[block] getDieArea] dy]]]"
puts $summary "cells $logic_count"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "utilization_pct [format %.1f [expr {100.0 * $cell_area / $free_area}]]"
puts $summary "rvt_cells [dict get $counts R]"
puts $summary "lvt_cells [dict get $counts L]"
puts $summary "slvt_cells [dict get $counts SL]"
puts $summary "slvt_pct [format %.1f [expr {100.0 * [dict get $counts SL] / max(1, $logic_count)}]]"
puts $summary "wns_ps [format %.1f $wns]"
puts $summary "tns_ps [format %.1f $tns]"
puts $summary "scan_enable_buffers $scan_enable_buffers"
puts $summary "scan_enable_fanout_max $scan_enable_fanout"
close $summary

report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $report_dir/place_paths.rpt
report_checks -path_delay max -format end -group_path_count 200 > $report_dir/place_endpoints.rpt
report_tns > $report_dir/place_tns.rpt
report_worst_slack -max >> $report_dir/place_tns.rpt
report_design_area > $report_dir/place_area.rpt
check_setup -verbose > $report_dir/place_check_setup.rpt
