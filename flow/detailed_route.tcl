# Detailed route on the global routes, with the router's own antenna cure

source [file join [file dirname [info script]] common.tcl]

open_tree_stage $db_dir/7_1_groute.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
if {![grt::have_routes]} {
  global_route
}

# A level may bound the router's passes, so that a layout that does not converge still reaches its GDS and
# sign-off, which then count what is left
if {[info exists route_passes]} {
  detailed_route -output_drc $report_dir/7_route_drc.rpt -verbose 1 -droute_end_iter $route_passes
} else {
  detailed_route -output_drc $report_dir/7_route_drc.rpt -verbose 1
}
set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations left"

write_stage 7_route
