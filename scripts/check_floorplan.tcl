# Floorplan and scan targets of a level's floorplan, placement and flow settings

source [file join [file dirname [info script]] .. flow common.tcl]

# Targets by level
set targets {
  mask_slice {utilization 52 layer M6 chains 6 macros {fakeram_256x128 4 fakeram7_128x64 1}}
  fragment_writer {utilization 52 layer M6 chains 9 macros {fakeregfile_64x64 6}}
  rop_backend {utilization {} layer M7 chains 8 macros {fakeregfile_64x64 4 mask_slice 4 fragment_writer 1}}
}
set target [dict get $targets $level]
set utilization_tolerance 2.0
set halo_target 2.0
set chain_limit 1500
set scan_enable_fanout 100
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}

set results {}
proc judge {name ok detail} {
  global results
  lappend results [list $name $ok $detail]
}

# Side of the die that a pin's shape touches
proc pin_side {term} {
  set die [[block] getDieArea]
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMax] >= [$die yMax]} { return top }
      if {[$box yMin] <= [$die yMin]} { return bottom }
      if {[$box xMin] <= [$die xMin]} { return left }
      if {[$box xMax] >= [$die xMax]} { return right }
    }
  }
  return none
}

proc layer_index {name} {
  global layer_order
  lsearch $layer_order $name
}

# Planned side of each pin, from its name
proc planned_side {name} {
  global level
  switch $level {
    mask_slice {
      if {[regexp {^(clk|rst_n|scan_|ret_|cfg_|stat_)} $name]} { return bottom }
      return top
    }
    fragment_writer {
      if {[string match rop_* $name]} { return right }
      if {[string match color_* $name]} { return top }
      return left
    }
    rop_backend {
      if {[regexp {^(rop_|l2_)} $name]} { return right }
      if {[string match rrb_in_* $name]} { return bottom }
      if {[string match rrb_out_* $name]} { return top }
      return left
    }
  }
}

# Macro pin edges, which must face rows of logic: the left edge in R0 and MX, the right one in MY and R180
proc pin_edge_faces_logic {inst halo} {
  set box [$inst getBBox]
  set reach [dbu [expr {$halo + 1.0}]]
  if {[$inst getOrient] in {R0 MX}} {
    set x [expr {[$box xMin] - $reach}]
  } else {
    set x [expr {[$box xMax] + $reach}]
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach row [[block] getRows] {
    set row_box [$row getBBox]
    if {$x >= [$row_box xMin] && $x <= [$row_box xMax] && $y >= [$row_box yMin] && $y <= [$row_box yMax]} {
      return 1
    }
  }
  return 0
}

# What a flop's scan output reaches through repair buffers and inverters: the next flop, a scan output port,
# or nothing. The search walks up to 256 nets, because repair can build a tree of buffers behind a flop
# whose output is also a port.
proc scan_successor {net} {
  set pending [list $net]
  for {set step 0} {$step < 256 && [llength $pending]} {incr step} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        return [list port [$port getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|INV|HB)} $master] && ![$iterm isOutputSignal]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return {}
}

if {$::env(CHECK_STAGE) eq "floorplan"} {
  read_db $db_dir/2_floorplan.odb

  # Starting utilization, outside the macros and their halos
  set core [[block] getCoreArea]
  set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - [macro_keepout_area $halo_target]}]
  set start_utilization [expr {100.0 * [netlist_cell_area] / $free_area}]
  set wanted [dict get $target utilization]
  if {$wanted ne ""} {
    judge utilization [expr {abs($start_utilization - $wanted) <= $utilization_tolerance}] \
      [format "%.1f%% at the floorplan, target %s%% within %.0f points" $start_utilization $wanted $utilization_tolerance]
  }
  judge halo_setting [expr {$macro_halo == $halo_target}] "flow halo $macro_halo um, target $halo_target um"

  # Macro count, orientation, pin edges and halos
  dict for {master count} [dict get $target macros] {
    set found [find_macros_of $master]
    judge macro_count/$master [expr {[llength $found] == $count}] "[llength $found] placed, $count planned"
    foreach inst $found {
      set name [$inst getName]
      judge orientation/$name [expr {[$inst getOrient] in {R0 MY MX R180}}] "[$inst getOrient]"
      if {[[$inst getMaster] getName] in $macro_names} {
        judge pin_edge/$name [pin_edge_faces_logic $inst $halo_target] "pin edge of [$inst getOrient] towards rows"
      }
      set box [$inst getBBox]
      set margin [dbu $halo_target]
      set intruders 0
      foreach row [[block] getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] + $margin && [$row_box xMax] > [$box xMin] - $margin &&
            [$row_box yMin] < [$box yMax] + $margin && [$row_box yMax] > [$box yMin] - $margin} {
          incr intruders
        }
      }
      judge keepout_rows/$name [expr {$intruders == 0}] "$intruders rows inside the halo"
    }
  }

  # Pin sides and pin layers
  set wrong {}
  set high {}
  set count 0
  foreach term [[block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    incr count
    set side [pin_side $term]
    if {$side ne [planned_side [$term getName]]} {
      lappend wrong "[$term getName] on $side"
    }
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[layer_index [[$box getTechLayer] getName]] > [layer_index [dict get $target layer]]} {
          lappend high [$term getName]
        }
      }
    }
  }
  judge pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] of $count signal pins off their planned edge [lrange $wrong 0 4]"
  judge pin_layers [expr {[llength $high] == 0}] "[llength $high] pins above [dict get $target layer]"

  # Top outline, channels and partition places
  if {$level eq "rop_backend"} {
    set die [[block] getDieArea]
    set width [microns [$die dx]]
    set height [microns [$die dy]]
    judge bump_pitches [expr {abs($width / 50.0 - round($width / 50.0)) < 1e-6}] [format "die %.2f x %.2f um" $width $height]
    set box {}
    foreach name {u_slice0 u_slice1 u_slice2 u_slice3 u_writer} {
      set inst [[block] findInst $name]
      set bounds [$inst getBBox]
      dict set box $name [list [microns [$bounds xMin]] [microns [$bounds yMin]] [microns [$bounds xMax]] [microns [$bounds yMax]]]
      dict set orientation $name [$inst getOrient]
    }
    foreach {name planned} {u_slice0 R0 u_slice1 MY u_slice2 MX u_slice3 R180 u_writer R0} {
      judge copy/$name [expr {[dict get $orientation $name] eq $planned}] "[dict get $orientation $name], planned $planned"
    }
    set channels [list \
      north_trunk [expr {$height - [lindex [dict get $box u_slice0] 3]}] \
      spine [expr {[lindex [dict get $box u_slice0] 1] - [lindex [dict get $box u_slice2] 3]}] \
      south_trunk [lindex [dict get $box u_slice2] 1] \
      column_channel [expr {[lindex [dict get $box u_slice1] 0] - [lindex [dict get $box u_slice0] 2]}] \
      east_channel [expr {[lindex [dict get $box u_writer] 0] - [lindex [dict get $box u_slice1] 2]}]]
    foreach {name gap} $channels {
      judge channel/$name [expr {$gap > 0 && $gap <= 12.0}] [format "%.2f um, at most 12" $gap]
    }
    set east_gap [expr {$width - [lindex [dict get $box u_writer] 2]}]
    judge writer_east_edge [expr {$east_gap <= 12.0}] [format "%.2f um from the east edge" $east_gap]
    foreach inst [find_macros_of fakeregfile_64x64] {
      set bounds [$inst getBBox]
      set north_east [expr {[microns [$bounds xMin]] >= [lindex [dict get $box u_writer] 0] && [microns [$bounds yMin]] >= [lindex [dict get $box u_writer] 3]}]
      judge staging_corner/[$inst getName] $north_east "north-east corner above the writer"
    }
  }

  # Routing layers of the flow settings
  set top_signal [lindex [split $signal_layers -] 1]
  set top_clock [lindex [split $clock_layers -] 1]
  judge signal_layers [expr {$top_signal eq [dict get $target layer]}] "signals up to $top_signal, planned [dict get $target layer]"
  judge clock_layers [expr {[layer_index $top_clock] <= [layer_index [dict get $target layer]]}] "clocks up to $top_clock"
  if {[llength $partition_names] == 0} {
    judge supply_pins [expr {$supply_pin_layers eq {M6}}] "supply pins on $supply_pin_layers, planned M6"
  }
} else {
  read_db $db_dir/5_place.odb

  # No standard cell inside a macro's halo
  set margin [dbu $halo_target]
  set keepouts {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [$inst getName] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set intruders 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        incr intruders
      }
    }
  }
  judge keepout_cells [expr {$intruders == 0}] "$intruders cells inside macro halos"

  # Supply wiring stays within the level's layers
  set highest 0
  foreach net [[block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
          set highest [expr {max($highest, [layer_index [$layer getName]])}]
        }
      }
    }
  }
  set supply_limit [expr {[llength $partition_names] ? "M9" : [dict get $target layer]}]
  judge supply_layers [expr {$highest <= [layer_index $supply_limit]}] "supply wiring up to [lindex $layer_order $highest], limit $supply_limit"

  # Scan enable fanned out by a buffer tree
  set tree_buffers 0
  set widest 0
  set pending [list [[[block] findBTerm scan_en] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        incr tree_buffers
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  judge scan_enable_tree [expr {$tree_buffers > 0 && $widest <= $scan_enable_fanout}] \
    "$tree_buffers buffers, largest fanout $widest, limit $scan_enable_fanout"

  # Chains traced from their scan inputs
  set flops {}
  foreach inst [[block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set flops [$inst getName] 0
    }
  }
  set chains {}
  foreach term [[block] getBTerms] {
    if {![string match scan_in* [$term getName]]} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    set next [scan_successor $net]
    if {[lindex $next 0] ne "flop"} continue
    set inst [lindex $next 1]
    set members {}
    set domains {}
    set end ""
    while {[llength $members] <= [dict size $flops]} {
      lappend members [$inst getName]
      dict set domains [clock_source [$inst findITerm CLK]] 1
      set out [[$inst findITerm QN] getNet]
      set next [expr {$out eq "NULL" ? {} : [scan_successor $out]}]
      if {[lindex $next 0] eq "port"} {
        set end [lindex $next 1]
      }
      if {[lindex $next 0] ne "flop"} break
      set inst [lindex $next 1]
    }
    lappend chains [list [$term getName] $end $members [dict keys $domains]]
  }

  set covered 0
  set longest 0
  set bad_ends {}
  set mixed {}
  foreach chain $chains {
    lassign $chain in_port out_port members domains
    incr covered [llength $members]
    set longest [expr {max($longest, [llength $members])}]
    if {$out_port eq ""} {
      lappend bad_ends "$in_port has no scan output"
    }
    if {[is_synchronizer_flop [lindex $members end]]} {
      lappend bad_ends "$in_port ends on a synchronizer"
    }
    if {[llength $domains] != 1} {
      lappend mixed "$in_port: $domains"
    }
  }
  set synchronizers_in_chains 0
  foreach chain $chains {
    foreach name [lindex $chain 2] {
      if {[is_synchronizer_flop $name]} {
        incr synchronizers_in_chains
      }
    }
  }
  judge chain_count [expr {[llength $chains] == [dict get $target chains]}] "[llength $chains] chains, [dict get $target chains] planned"
  judge chain_length [expr {$longest <= $chain_limit}] "longest $longest flops, limit $chain_limit"
  judge chain_coverage [expr {$covered == [dict size $flops]}] "$covered of [dict size $flops] scan flops in chains"
  judge chain_ends [expr {[llength $bad_ends] == 0}] "[llength $bad_ends] bad ends [lrange $bad_ends 0 3]"
  judge chain_domains [expr {[llength $mixed] == 0}] "[llength $mixed] chains across clocks [lrange $mixed 0 3]"
  judge chain_synchronizers [expr {$synchronizers_in_chains == 0}] "$synchronizers_in_chains synchronizer flops in chains"
}

set failed 0
foreach result $results {
  lassign $result name ok detail
  puts [format "%s %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failed
  }
}
puts "floorplan check $level $::env(CHECK_STAGE): [expr {[llength $results] - $failed}] passed, $failed failed"
if {$failed} {
  exit 1
}
