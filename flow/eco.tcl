# ECO on the routed layout, one mode at a time

source [file join [file dirname [info script]] common.tcl]

open_tree_stage $db_dir/$::env(ECO_FROM).odb $::env(ECO_SDC)
hook repair_settings
set_routing_layers -signal $signal_layers -clock $clock_layers

# The hold cells of eco_repad_ports are removed before the routed repair pads those ports again,
# because repair on placement estimates padded some far past their need at the cost of setup. The
# writer's rop_ready input took three hold cells (86 ps at SS) and read +30.9 ps of hold at FF after routing.
if {[info exists eco_repad_ports] && $::env(ECO_SDC) eq $::env(SDC)} {
  set padding {}
  foreach port $eco_repad_ports {
    set net [[[block] findBTerm $port] getNet]
    while {$net ne ""} {
      set next ""
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} continue
        if {[string match hold* [$inst getName]]} {
          lappend padding [$inst getName]
        } elseif {![string match port_in_buffer* [$inst getName]]} {
          continue
        }
        set next [[$inst findITerm Y] getNet]
      }
      set net $next
    }
  }
  puts "eco: [llength $padding] hold cells taken off [join $eco_repad_ports {, }]: $padding"
  if {[llength $padding]} {
    global_route -start_incremental
    remove_buffers {*}$padding
    global_route -end_incremental
  }
}

# Repair on the extracted wires, where the last hold misses show
# Sign-off, which extracts afresh, read 0.366 ns against the 0.32 ns limit at slice 2's scan inputs after
# an ECO that kept no slew margin, and 0.344 ns after one that kept 15% (runs of the 500 x 250 um top),
# so the repair keeps 30% in hand.
set eco_slew_margin 30
# The routed repair pads to 3 ps, not the flow's 8 ps, because on the routed layout sign-off's hold at FF
# matched the flow's final figure within 0.1 ps (+11.4 against +11.5 ps, at a margin of 8 ps).
set eco_hold_margin 3
required_hook routed_repair $setup_margin $eco_hold_margin $eco_slew_margin
check_placement -verbose

write_stage $::env(ECO_TO)
