# ECO on the routed layout, one mode at a time

source [file join [file dirname [info script]] common.tcl]

open_tree_stage $db_dir/$::env(ECO_FROM).odb $::env(ECO_SDC)
hook repair_settings
set_routing_layers -signal $signal_layers -clock $clock_layers

# Port budgets from the extracted clock, where the level asks for it
# Read from the routed layout before any wire is, the budgets of the top counted from a register whose
# clock the wires then put 50 ps off the mean arrival, and the repair padded the L2 inputs 57 ps past
# the hold margin at FF, which their setup paid.
if {[info exists eco_rebase_budgets] && $eco_rebase_budgets} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/db/$::env(ECO_TO)_start.spef
  read_spef $build_dir/db/$::env(ECO_TO)_start.spef
  rebase_budgets
}

# The hold cells of eco_repad_ports are removed before the routed repair pads those ports again,
# because repair on estimated wires padded some far past their need at the cost of setup. The
# writer's rop_ready input took three hold cells (86 ps at SS) and read +30.9 ps of hold at FF after
# routing, and a top L2 input took five and read +76 ps, with 27 ps of setup left.
if {[info exists eco_repad_ports] && $::env(ECO_SDC) eq $::env(SDC)} {
  set padding {}
  set ports [lmap term [[block] getBTerms] {
    set name [$term getName]
    expr {[llength [lmap pattern $eco_repad_ports { expr {[string match $pattern $name] ? 1 : [continue]} }]] ? $name : [continue]}
  }]
  foreach port $ports {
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
  puts "eco: [llength $padding] hold cells taken off [llength $ports] ports ([join $eco_repad_ports {, }])"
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
# The delay cells that a level frees for hold repair serve the routed repair too, whose hold padding
# would otherwise take two or three buffers where one delay cell does.
if {[info exists hold_cells]} {
  unset_dont_use $hold_cells
}
required_hook routed_repair [expr {[info exists eco_setup_margin] ? $eco_setup_margin : $setup_margin}] \
  $eco_hold_margin $eco_slew_margin
if {[info exists hold_cells]} {
  set_dont_use $hold_cells
}
check_placement -verbose

write_stage $::env(ECO_TO)
