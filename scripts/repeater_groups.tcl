# Repair buffers of a layout by the net group whose path they sit on, for the repeater plan
# usage: DB=file.odb OUT=file.csv, run in the layout tool

read_db $::env(DB)
set block [ord::get_db_block]

proc microns {value} {
  expr {$value / 1000.0}
}

# Classes as scripts/cell_classes.tcl names them
proc buffer_class {inst} {
  switch -regexp -- [$inst getName] {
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
  if {[regexp {u_slice([0-3])/l2} $ends -> slice] && [string match *u_l2_link* $ends]} {
    return [expr {$slice < 2 ? "l2_north" : "l2_south"}]
  }
  if {[regexp {u_slice([0-3])/res} $source -> slice] && [string match u_result* $sink]} {
    return [expr {$slice % 2 ? "results_east" : "results_west"}]
  }
  if {[regexp {u_result[0-3]} $ends] && [regexp {u_slice[0-3]/res|u_writer/res} $ends]} {
    return results_other
  }
  if {[regexp {u_color_staging|u_writer/color} $ends]} {
    if {[in_west $source] && [string match u_color_staging $sink]} {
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

# Every path from a driver that is not itself an inserted buffer, through the inserted buffers, to its loads
set out [open $::env(OUT) w]
puts $out "net,group,source,sink,sink_pin,loads,driver_x,driver_y,manhattan,routed,repair,load_slew,rebuffer,weak,hold,port,layers,repair_cells"
set paths 0
set repair_total 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne ""} {
    if {[passes [$driver getInst]]} continue
    set source [end_unit $driver back]
    lassign [iterm_xy $driver] driver_x driver_y
  } else {
    set term ""
    foreach candidate [$net getBTerms] {
      if {[$candidate getIoType] eq "INPUT"} {
        set term $candidate
      }
    }
    if {$term eq ""} continue
    set source port:[regsub {_.*} [$term getName] {}]
    lassign [bterm_xy $term] driver_x driver_y
  }

  set queue [list $net]
  set nets {}
  set counts [dict create repair 0 load_slew 0 rebuffer 0 weak 0 hold 0 port 0]
  set cells {}
  set loads {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    lappend nets $current
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[passes $inst]} {
        set class [buffer_class $inst]
        dict incr counts $class
        if {$class eq "repair"} {
          set master [[$inst getMaster] getName]
          lappend cells [regsub {_ASAP7_75t} $master {}]
          if {[string match load_slew* [$inst getName]]} {
            dict incr counts load_slew
          } elseif {[string match rebuffer* [$inst getName]]} {
            dict incr counts rebuffer
          }
          if {[string match HB* $master]} {
            dict incr counts weak
          }
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lassign [iterm_xy $iterm] x y
        lappend loads [list $x $y [end_unit $iterm ahead] [[$iterm getMTerm] getName]]
      }
    }
    foreach term [$current getBTerms] {
      if {[$term getIoType] eq "OUTPUT"} {
        lassign [bterm_xy $term] x y
        lappend loads [list $x $y port:[regsub {_.*} [$term getName] {}] [$term getName]]
      }
    }
  }
  if {![llength $loads]} continue

  set farthest -1
  foreach load $loads {
    lassign $load x y unit pin
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $farthest} {
      set farthest $distance
      set sink $unit
      set sink_pin $pin
    }
  }
  set layers {}
  set routed 0
  foreach current $nets {
    dict for {layer length} [wire_lengths $current] {
      dict incr layers $layer $length
      incr routed $length
    }
  }
  set layer_text {}
  foreach layer [lsort [dict keys $layers]] {
    lappend layer_text "$layer:[format %.1f [microns [dict get $layers $layer]]]"
  }
  set group [net_group $source $sink $sink_pin]
  puts $out [join [list [$net getName] $group $source $sink $sink_pin [llength $loads] \
    [format %.2f [microns $driver_x]] [format %.2f [microns $driver_y]] [format %.2f [microns $farthest]] \
    [format %.2f [microns $routed]] {*}[dict values $counts] [join $layer_text " "] [join $cells " "]] ,]
  incr paths
  incr repair_total [dict get $counts repair]
}
close $out

# The paths must hold every repair buffer of the layout
set repair_cells 0
foreach inst [$block getInsts] {
  if {[buffer_class $inst] eq "repair"} {
    incr repair_cells
  }
}
puts "repeater groups: $paths paths, $repair_total of $repair_cells repair buffers, written to $::env(OUT)"
if {$repair_total != $repair_cells} {
  error "repeater groups: [expr {$repair_cells - $repair_total}] repair buffers lie on no traced path"
}
