# Settings of the place-and-route tool's own, which the layout stages call by name

# Reset gates in front of the registers stay as synthesis left them, so the reset checks can follow them.
proc hook_repair_settings {} {
  set_opt_config -keep_reset_gates 1
  # A level may turn off the repair's buffering against crosstalk on nets into and over hardened blocks,
  # which no sign-off limit asks for
  if {[info exists ::crosstalk_repair] && !$::crosstalk_repair} {
    set_signoff_parts -noise_cures 0
  }
}

# Routing rule violations of the finished layout, counted by the router without routing
proc hook_drc_count {report} {
  detailed_route -check_only -output_drc $report -verbose 0
  detailed_route_num_drvs
}

# Repair on the routed layout, which extracts, repairs, reroutes the changes and undoes a round that loses
proc hook_routed_repair {setup_margin hold_margin slew_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
    -design_args [list -slew_margin $slew_margin]
}

# Crowded places of a placed or routed layout, by a trial route that changes nothing
proc hook_routability {report} {
  check_routability -report_file $report
}
