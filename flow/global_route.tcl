# Global route and its repair

source [file join [file dirname [info script]] common.tcl]

open_tree_stage $db_dir/6_cts.odb
hook repair_settings
set_routing_layers -signal $signal_layers -clock $clock_layers

# A route with overflow is kept for the congestion map and its timing, and the stage fails at its end.
set congestion_report $report_dir/7_1_congestion.rpt
file delete -force $congestion_report
set overflow [catch {global_route -congestion_report_file $congestion_report -verbose} message]
if {$overflow} {
  puts "global route: $message"
  global_route -congestion_report_file $congestion_report -allow_congestion -verbose
}

# Repair on the routed estimate where the route has room. An overflowed route is reported as it is.
estimate_parasitics -global_routing
rebase_budgets
if {!$overflow} {
  global_route -start_incremental
  # Extracted wires came out slower than the routed estimate, most where the slice's signals have no M6.
  # A 25 um net in its south rows reached 348 ps of slew at SS against 320 ps with a tenth kept in hand,
  # so the repair keeps a fifth.
  if {![info exists route_design_repair] || $route_design_repair} {
    repair_design -slew_margin 20
  }
  repair_setup_hold $setup_margin [expr {[info exists route_hold_margin] ? $route_hold_margin : $hold_margin}]
  legalize
  global_route -end_incremental
}

write_stage 7_1_groute

estimate_parasitics -global_routing
set stage 7_1_groute
source $flow_dir/report_timing.tcl

if {$overflow} {
  error "global route: overflow left, see $congestion_report"
}
