# Synthesis of one level at the slow corner

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
source [file join [file dirname [info script]] .. flow platform.tcl]

set_thread_count $::env(THREADS)

# Libraries
read_liberty -dont_use $synth_dont_use_cells [concat [corner_libs SS] $macro_libs]
read_lef $tech_lef
read_lef [concat $cell_lefs $macro_lefs]

# Registers keep their RTL names and polarity, so that the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_RTL)

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates stay, also those whose enable is tied high
set clock_gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

# Results
file mkdir $out_dir/reports
report_results > $out_dir/reports/synth_results.rpt
report_cell_usage -flat > $out_dir/reports/synth_cells.rpt
report_checks -path_count 20 > $out_dir/reports/synth_paths.rpt
write_netlist $out_dir/$top.v

# Cell count and threshold mix, macros and black boxes aside
set counts {R 0 L 0 SL 0}
set usage [open $out_dir/reports/synth_cells.rpt]
foreach line [split [read $usage] \n] {
  if {[regexp {^\s*([0-9]+)\s+[0-9.]+\s+\S+_ASAP7_75t_(R|L|SL)$} $line -> count flavor]} {
    dict incr counts $flavor $count
  }
}
close $usage
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set summary [open $out_dir/reports/synth_summary.txt w]
puts $summary "cells $total"
puts $summary "slvt_cells [dict get $counts SL]"
puts $summary "slvt_pct [format %.1f [expr {100.0 * [dict get $counts SL] / max(1, $total)}]]"
close $summary
