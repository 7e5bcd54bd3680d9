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

# Options of every hold repair
# Hold repair also pads ends that already meet the margin, against crosstalk and variation that sign-off
# does not count (RSZ-9495: 1,359 such ends at the 1.3 top's global route). Each stage's margin is
# padded to and no further.
proc hook_hold_repair_args {} {
  return {-hold_missed_only}
}

# Routing rule violations of the finished layout, counted by the router without routing
proc hook_drc_count {report} {
  detailed_route -check_only -output_drc $report -verbose 0
  detailed_route_num_drvs
}

# Crowded places of a placed or routed layout, by a trial route that changes nothing
proc hook_routability {report} {
  check_routability -report_file $report
}
