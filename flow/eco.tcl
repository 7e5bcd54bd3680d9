# ECO on the routed layout, one mode at a time

source [file join [file dirname [info script]] common.tcl]

open_tree_stage $db_dir/$::env(ECO_FROM).odb $::env(ECO_SDC)
hook repair_settings
set_routing_layers -signal $signal_layers -clock $clock_layers

# The last hold misses come from the extracted wires, which sign-off reads a few ps worse than the
# routed estimate. The margin is the flow's own.
# Sign-off, which extracts afresh, read 0.366 ns against the 0.32 ns limit at slice 2's scan inputs after
# an ECO that kept no slew margin, and 0.344 ns after one that kept 15% (runs of the 500 x 250 um top),
# so the repair keeps 30% in hand.
set eco_slew_margin 30
required_hook routed_repair $setup_margin $hold_margin $eco_slew_margin
check_placement -verbose

write_stage $::env(ECO_TO)
