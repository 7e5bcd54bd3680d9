# ECO on the routed layout, one mode at a time

source [file join [file dirname [info script]] common.tcl]

set from $::env(ECO_FROM)
set to $::env(ECO_TO)
open_tree_stage $db_dir/$from.odb $::env(ECO_SDC)
hook repair_settings
set_routing_layers -signal $signal_layers -clock $clock_layers

# Sign-off's extraction of the session's layout
# The layout tool's own extractor put the top's budget reference register about 20 ps early and read
# the bus inputs' hold 6 ps better than sign-off, so a port padded to a 3 ps margin read -3 ps there
# (the design review, P10). Each round therefore writes the layout's DEF, extracts it as sign-off does,
# and sets the budgets again from that. Nets that the repair changes are estimated.
proc signoff_parasitics {name} {
  global db_dir flow_dir build_root level partition_names
  set def $db_dir/$name.def
  set spef $db_dir/$name.spef
  write_def $def
  exec env LEVEL=$level BUILD_ROOT=$build_root PARTITIONS=$partition_names EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
    {*}$::env(EXTRACT) $flow_dir/extract_rcx.tcl > $db_dir/$name.extract.log 2>@1
  estimate_parasitics -placement
  read_spef $spef
  rebase_budgets
  file delete $def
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
    detailed_route -output_drc $report_dir/${to}_route_0.rpt -verbose 1
  }
}

# Repair on the extracted wires, where the last hold misses show
# Sign-off, which extracts afresh, read 0.366 ns against the 0.32 ns limit at slice 2's scan inputs after
# an ECO that kept no slew margin, and 0.344 ns after one that kept 15% (runs of the 500 x 250 um top),
# so the repair keeps 30% in hand.
set eco_slew_margin 30
set setup_aim [expr {[info exists eco_setup_margin] ? $eco_setup_margin : $setup_margin}]

proc limit_violations {} {
  set count 0
  foreach kind {slew capacitance} {
    incr count [sta::max_${kind}_violation_count]
  }
  return $count
}

proc report_round {name} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set limits [limit_violations]
  puts [format "eco %s: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" $name $setup $hold $limits]
  list $setup $hold $limits
}

# Hold repair of the routed layout, which pads the ports that earlier stages leave to it
proc repair_hold_routed {margin} {
  global hold_cells
  if {[info exists hold_cells]} {
    unset_dont_use $hold_cells
  }
  repair_timing -hold -hold_margin $margin {*}[hook hold_repair_args]
  if {[info exists hold_cells]} {
    set_dont_use $hold_cells
  }
}

# Rounds of repair, each routed and extracted again
# Only new and resized cells move when the round is legalized, since the rest keep their wires.
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
  signoff_parasitics ${to}_round$round
  lassign [report_round "round $round, before repair"] setup hold limits
  if {$round > 1 && $setup >= 0 && $hold >= 0 && $limits == 0} {
    break
  }
  set before [dict create]
  foreach inst [[block] getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin
  repair_timing -setup -setup_margin $setup_aim
  repair_hold_routed $eco_hold_margin

  set locked {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  legalize
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco round $round: [expr {[llength [[block] getInsts]] - [dict size $before]}] cells added"
  global_route -end_incremental
  detailed_route -output_drc $report_dir/${to}_route_$round.rpt -verbose 1
}
if {$round > $rounds} {
  signoff_parasitics ${to}_final
  lassign [report_round "after $rounds rounds"] setup hold limits
  if {$setup < 0 || $hold < 0} {
    error "eco: setup or hold still fails after $rounds rounds"
  }
}
check_placement -verbose

write_stage $to
