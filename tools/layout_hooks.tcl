# Settings of the place-and-route tool's own, which the layout stages call by name

# Reset gates in front of the registers stay as synthesis left them, so the reset checks can follow them.
proc hook_repair_settings {} {
  set_opt_config -keep_reset_gates 1
}

# Routing rule violations of the finished layout, counted by the router without routing
proc hook_drc_count {report} {
  detailed_route -check_only -output_drc $report -verbose 0
  detailed_route_num_drvs
}
