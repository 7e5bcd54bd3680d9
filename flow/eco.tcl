# ECO on the routed layout, one mode at a time

source [file join [file dirname [info script]] common.tcl]

open_tree_stage $db_dir/$::env(ECO_FROM).odb $::env(ECO_SDC)
hook repair_settings
set_routing_layers -signal $signal_layers -clock $clock_layers

# The last hold misses come from the extracted wires, which sign-off reads a few ps worse than the
# routed estimate. The margin is the flow's own.
required_hook routed_repair $setup_margin $hold_margin
check_placement -verbose

write_stage $::env(ECO_TO)
