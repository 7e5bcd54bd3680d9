# Settings of the place-and-route tool's own, which the layout stages call by name

# Reset gates in front of the registers stay as synthesis left them, so the reset checks can follow them.
proc hook_place_settings {} {
  set_opt_config -keep_reset_gates 1
}
