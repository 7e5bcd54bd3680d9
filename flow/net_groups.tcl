# Units and net groups of the top's nets, as the repeater plan names them

# Buffer classes as scripts/cell_classes.tcl names them
proc buffer_class {inst} {
  switch -regexp -- [$inst getName] {
    {^plan_repeater} { return planned }
    {^hold} { return hold }
    {^port_(in|out)_buffer} { return port }
    {^(load_slew|rebuffer|split|wire|max_cap|max_length|fanout|buffer|gate_clone)} { return repair }
  }
  return ""
}

# A net's path runs on through the single-input buffers and inverters that the flow inserted
proc passes {inst} {
  if {[[$inst getMaster] isBlock] || [buffer_class $inst] eq ""} {
    return 0
  }
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc named_unit {inst} {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    return $name
  }
  if {[regexp {^([^.]+)\.} $name -> unit]} {
    return $unit
  }
  set region [$inst getRegion]
  if {$region ne "NULL"} {
    return [$region getName]
  }
  return ""
}

proc pin_group {iterm} {
  regsub {_.*|\[.*} [[$iterm getMTerm] getName] {} group
  return "[[$iterm getInst] getName]/$group"
}

# Synthesis names the gates between registers by number, so such a gate takes the nearest named unit
# behind it (back) or ahead of it (ahead)
proc walk_unit {inst direction} {
  global walk_found
  set key "$direction [$inst getName]"
  if {[info exists walk_found($key)]} {
    return $walk_found($key)
  }
  set front [list $inst]
  set seen [dict create [$inst getName] 1]
  set votes {}
  for {set depth 0} {$depth < 10 && [llength $front] && ![dict size $votes]} {incr depth} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {$direction eq "back" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          if {$direction eq "back" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
          set neighbour [$other getInst]
          if {[dict exists $seen [$neighbour getName]]} continue
          dict set seen [$neighbour getName] 1
          set unit [named_unit $neighbour]
          if {$unit eq ""} {
            lappend next $neighbour
          } elseif {[[$neighbour getMaster] isBlock]} {
            dict incr votes [pin_group $other]
          } else {
            dict incr votes $unit
          }
        }
        foreach term [$net getBTerms] {
          dict incr votes port:[regsub {_.*} [$term getName] {}]
        }
      }
    }
    set front $next
  }
  set unit free
  if {[dict size $votes]} {
    set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  }
  set walk_found($key) $unit
  return $unit
}

# A unit found through unnamed logic is marked with a leading ~
proc end_unit {iterm direction} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return [pin_group $iterm]
  }
  set unit [named_unit $inst]
  if {$unit eq ""} {
    set unit ~[walk_unit $inst $direction]
  }
  return $unit
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $x $y
}

proc bterm_xy {term} {
  set box [[lindex [$term getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Routed length of a net by layer, from its wire's paths
proc wire_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set open 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$open} {
        dict incr lengths [[$decoder getLayer] getName] [expr {abs($x - $last_x) + abs($y - $last_y)}]
      }
      set last_x $x
      set last_y $y
      set open 1
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set open 0
    }
  }
  return $lengths
}

# Net groups, by the units at both ends of a path and the pin of its farthest load
set west_units {u_input_queue u_slot_allocator u_dispatch[0-9] u_retire_router u_register_port
  u_control_registers u_core_reset u_core_reset_fanout u_core_reset_seen u_port_reset west_strip}

proc in_west {unit} {
  global west_units
  foreach pattern $west_units {
    if {[string match $pattern $unit]} {
      return 1
    }
  }
  return 0
}

proc net_group {source sink sink_pin} {
  set source [string trimleft $source ~]
  set sink [string trimleft $sink ~]
  set ends "$source $sink"
  if {$sink_pin eq "SI" || [regexp {port:scan|/scan} $ends]} {
    return scan
  }
  # Gates that synthesis left unnamed take their placement region's name, link_corner for the link and
  # staging_corner for the color staging
  if {[regexp {u_slice([0-3])/l2} $ends -> slice] && [regexp {u_l2_link|link_corner} $ends]} {
    return [expr {$slice < 2 ? "l2_north" : "l2_south"}]
  }
  if {[regexp {u_slice([0-3])/res} $source -> slice] && [string match u_result* $sink]} {
    return [expr {$slice % 2 ? "results_east" : "results_west"}]
  }
  if {[regexp {u_result[0-3]} $ends] && [regexp {u_slice[0-3]/res|u_writer/res} $ends]} {
    return results_other
  }
  if {[regexp {u_color_staging|staging_corner|u_writer/color} $ends]} {
    if {[in_west $source] && [regexp {^(u_color_staging|staging_corner)$} $sink]} {
      return color_station
    }
    return color_other
  }
  if {[regexp {u_slice[0-3]/disp} $ends]} {
    return dispatch
  }
  if {[regexp {u_bus_|port:rrb} $ends]} {
    return bus
  }
  if {[regexp {u_slice[0-3]/|u_writer/} $ends]} {
    return partition_control
  }
  if {[in_west $source] && [in_west $sink]} {
    return west_local
  }
  if {[regexp {u_l2_link|link_corner|port:l2} $source] && [regexp {u_l2_link|link_corner|port:l2} $sink]} {
    return link_local
  }
  return other
}

