# Planned repeaters of the top's long nets (the Bidarka-ROP plan, Repeater plan)
# Sourced by the placement stage after global placement, before any repair. Each net of a planned group
# gets a chain of repeaters along its trial global route, evenly spaced, and each load is taken from the
# last repeater ahead of it on that route.

source $flow_dir/net_groups.tcl

# Trial route
# The routes serve only to find each net's path. Global routing after the clock tree replaces them.
global_route -allow_congestion
set gcell_grid 2000

# Hardened blocks and macros with their halos, in dbu
proc block_boxes {} {
  global macro_halo
  set boxes {}
  set halo [dbu $macro_halo]
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $boxes
}

# Rows of the station flops, one box for each pattern, in dbu
proc station_boxes {} {
  global plan_repeater_keepouts
  set boxes {}
  foreach pattern $plan_repeater_keepouts {
    set found 0
    foreach inst [[block] getInsts] {
      if {![string match $pattern [$inst getName]]} continue
      set box [$inst getBBox]
      if {!$found} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      } else {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
      incr found
    }
    if {!$found} {
      error "repeaters: keep-out pattern $pattern matches no cell"
    }
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  return $boxes
}

proc inside {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $box
    }
  }
  return ""
}

# Path of a net from one point to another over its guides, as a list of grid cell centres
# Each guide box marks the cells that it covers. A breadth-first search from the driver's cell to the far
# load's cell then follows the route. Without a connected route the path is an L, east-west first.
proc route_path {net from to} {
  global gcell_grid
  set cells [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    for {set i [expr {[$box xMin] / $gcell_grid}]} {$i <= [$box xMax] / $gcell_grid} {incr i} {
      for {set j [expr {[$box yMin] / $gcell_grid}]} {$j <= [$box yMax] / $gcell_grid} {incr j} {
        dict set cells $i,$j 1
      }
    }
  }
  lassign $from fx fy
  lassign $to tx ty
  set start [expr {$fx / $gcell_grid}],[expr {$fy / $gcell_grid}]
  set goal [expr {$tx / $gcell_grid}],[expr {$ty / $gcell_grid}]
  set found 0
  if {[dict exists $cells $start] && [dict exists $cells $goal]} {
    set parent [dict create $start ""]
    set queue [list $start]
    while {[llength $queue]} {
      set queue [lassign $queue cell]
      if {$cell eq $goal} {
        set found 1
        break
      }
      lassign [split $cell ,] i j
      foreach next [list [expr {$i + 1}],$j [expr {$i - 1}],$j $i,[expr {$j + 1}] $i,[expr {$j - 1}]] {
        if {[dict exists $cells $next] && ![dict exists $parent $next]} {
          dict set parent $next $cell
          lappend queue $next
        }
      }
    }
  }
  if {!$found} {
    return [list [list $fx $fy] [list $tx $fy] [list $tx $ty]]
  }
  set path {}
  for {set cell $goal} {$cell ne ""} {set cell [dict get $parent $cell]} {
    lassign [split $cell ,] i j
    set path [linsert $path 0 [list [expr {$i * $gcell_grid + $gcell_grid / 2}] [expr {$j * $gcell_grid + $gcell_grid / 2}]]]
  }
  lset path 0 $from
  lset path end $to
  return $path
}

# Cumulative lengths along a path
proc path_lengths {path} {
  set lengths {0}
  set total 0
  for {set k 1} {$k < [llength $path]} {incr k} {
    lassign [lindex $path [expr {$k - 1}]] x0 y0
    lassign [lindex $path $k] x1 y1
    set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend lengths $total
  }
  return $lengths
}

proc point_at {path lengths distance} {
  for {set k 1} {$k < [llength $path]} {incr k} {
    if {[lindex $lengths $k] >= $distance} break
  }
  set k [expr {min($k, [llength $path] - 1)}]
  lassign [lindex $path [expr {$k - 1}]] x0 y0
  lassign [lindex $path $k] x1 y1
  set step [expr {[lindex $lengths $k] - [lindex $lengths [expr {$k - 1}]]}]
  set share [expr {$step > 0 ? ($distance - [lindex $lengths [expr {$k - 1}]]) / double($step) : 0.0}]
  list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]
}

# Distance along the path of the path point nearest to a load
proc distance_along {path lengths x y} {
  set best ""
  set at 0
  foreach point $path length $lengths {
    lassign $point px py
    set gap [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $gap < $best} {
      set best $gap
      set at $length
    }
  }
  return $at
}

# Places of a chain along a path, in dbu along the path and as points
# Each repeater stands at the last place off the blocks within a spacing of the one before. Where a block
# covers the whole stretch, it stands at the first place past the block. A place in the station rows
# moves to the nearer edge of those rows, plan_station_clearance beyond it.
proc chain_places {path lengths spacing first} {
  global gcell_grid blocks stations
  set total [lindex $lengths end]
  set clear [dbu $::plan_station_clearance]
  set free {}
  for {set at $gcell_grid} {$at < $total - $gcell_grid} {incr at $gcell_grid} {
    lassign [point_at $path $lengths $at] x y
    if {[inside $blocks $x $y] ne ""} continue
    set box [inside $stations $x $y]
    if {$box ne ""} {
      lassign $box x0 y0 x1 y1
      set y [expr {$y - $y0 < $y1 - $y ? $y0 - $clear : $y1 + $clear}]
      if {[inside $blocks $x $y] ne ""} continue
    }
    lappend free [list $at [list $x $y]]
  }
  # The first repeater takes the driver's reach, and the rest divide what is left evenly, none further
  # apart than a spacing
  set places {}
  set last 0
  set reach $first
  while {$total - $last > $reach} {
    set stages [expr {int(ceil(($total - $last - $reach) / double($spacing))) + 1}]
    set target [expr {$reach == $spacing ? $last + ($total - $last) / double($stages) : $last + $reach}]
    set chosen ""
    set best ""
    foreach candidate $free {
      set at [lindex $candidate 0]
      if {$at <= $last} continue
      if {$at > $last + $reach} {
        if {$chosen eq ""} {
          set chosen $candidate
        }
        break
      }
      if {$best eq "" || abs($at - $target) < $best} {
        set best [expr {abs($at - $target)}]
        set chosen $candidate
      }
    }
    if {$chosen eq ""} break
    lappend places $chosen
    set last [lindex $chosen 0]
    set reach $spacing
  }
  return $places
}

# The drive of a chain's first stage, the plan's repeater or as near as the cell's kind allows. Only the
# sizes that repair may also use are taken.
proc stronger_master {name} {
  global plan_driver_sizes
  if {![regexp {^([A-Z0-9]+)x([0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $name -> kind size flavor]} {
    return ""
  }
  if {![dict exists $plan_driver_sizes $kind]} {
    return ""
  }
  set wanted [dict get $plan_driver_sizes $kind]
  if {$size eq $wanted || ![regexp {^[0-9]+} $size drive] || $drive >= [regexp -inline {^[0-9]+} $wanted]} {
    return ""
  }
  set master ${kind}x${wanted}_ASAP7_75t_$flavor
  if {[[ord::get_db] findMaster $master] eq "NULL"} {
    return ""
  }
  return $master
}

# The nearest point off the block and its halo that holds a pin, a row and a half outside
proc off_block {x y} {
  global blocks
  set box [inside $blocks $x $y]
  if {$box eq ""} {
    return ""
  }
  lassign $box x0 y0 x1 y1
  set clear [dbu 0.405]
  set best ""
  foreach {distance point} [list [expr {$x - $x0}] [list [expr {$x0 - $clear}] $y] [expr {$x1 - $x}] [list [expr {$x1 + $clear}] $y] \
      [expr {$y - $y0}] [list $x [expr {$y0 - $clear}]] [expr {$y1 - $y}] [list $x [expr {$y1 + $clear}]]] {
    if {[inside $blocks {*}$point] ne ""} continue
    if {$best eq "" || $distance < $best} {
      set best $distance
      set chosen $point
    }
  }
  return [expr {$best eq "" ? "" : $chosen}]
}

proc sta_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Nets of the planned groups
set blocks [block_boxes]
set stations [station_boxes]
set candidates {}
set sized {}
foreach net [[block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getBTerms]]} continue
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {![llength $loads] || [llength $loads] > $plan_repeater_max_loads} continue
  lassign [iterm_xy $driver] dx dy
  set far ""
  set farthest -1
  foreach iterm $loads {
    lassign [iterm_xy $iterm] x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$distance > $farthest} {
      set farthest $distance
      set far $iterm
    }
  }
  if {[microns $farthest] < $plan_resize_reach} continue
  set group [net_group [end_unit $driver back] [end_unit $far ahead] [[$far getMTerm] getName]]
  if {$group in $plan_unsized_groups} continue
  set spacing [expr {[dict exists $plan_repeater_spacing $group] ? [dict get $plan_repeater_spacing $group] : "none"}]
  set reach [expr {[[[$driver getInst] getMaster] isBlock] ? $plan_repeater_block_reach : $spacing}]
  if {$spacing ne "none" && [microns $farthest] >= $reach} {
    lappend candidates [list $net $driver $far $loads $group]
  } else {
    lappend sized [$driver getInst]
  }
}

# Chains, built from the far end, so that each repeater takes the loads behind it and the next repeater
set built [dict create]
set unchained [dict create]
set chain_nets {}
set resized 0
set repeaters {}
set index 0
set log [open $report_dir/5_repeaters.csv w]
puts $log "net,group,loads,path_um,repeaters,spacing_um,longest_um"
foreach candidate $candidates {
  lassign $candidate net driver far loads group
  set spacing [dbu [dict get $plan_repeater_spacing $group]]
  set from [iterm_xy $driver]
  set path [route_path $net $from [iterm_xy $far]]
  set lengths [path_lengths $path]
  set total [lindex $lengths end]
  # A partition's port buffer drives only the first stretch. Where the route's first free place lies
  # beyond that reach, because the route crosses the block, the first repeater stands off the block's
  # edge next to the pin. A weak cell of the top drives the chain once resized.
  set first $spacing
  set driver_inst [$driver getInst]
  set pin_side {}
  if {[[$driver_inst getMaster] isBlock]} {
    set first [dbu $plan_repeater_block_reach]
    set places [chain_places $path $lengths $spacing $first]
    if {![llength $places] || [lindex $places 0 0] > $first} {
      set point [off_block {*}$from]
      if {$point ne ""} {
        set pin_side [list [list 1 $point]]
        set first $spacing
      }
    }
  }
  set places [concat $pin_side [chain_places $path $lengths $spacing $first]]
  set count [llength $places]
  if {$count < 1} {
    puts $log [join [list [$net getName] $group [llength $loads] [format %.1f [microns $total]] 0 \
      [format %.1f [microns $spacing]] no_free_place] ,]
    dict incr unchained $group
    continue
  }
  set longest 0
  set last 0
  foreach place [concat $places [list [list $total {}]]] {
    set longest [expr {max($longest, [lindex $place 0] - $last)}]
    set last [lindex $place 0]
  }

  set taps [lrepeat [expr {$count + 1}] {}]
  foreach iterm $loads {
    set at [distance_along $path $lengths {*}[iterm_xy $iterm]]
    set stage 0
    foreach place $places {
      if {[lindex $place 0] < $at} {
        incr stage
      }
    }
    lset taps $stage [concat [lindex $taps $stage] [list [sta_pin_name $iterm]]]
  }

  if {![[$driver_inst getMaster] isBlock] && ![$driver_inst isDoNotTouch]} {
    set stronger [stronger_master [[$driver_inst getMaster] getName]]
    if {$stronger ne ""} {
      $driver_inst swapMaster [[ord::get_db] findMaster $stronger]
      incr resized
    }
  }

  lappend chain_nets $net
  set next ""
  for {set k $count} {$k >= 1} {incr k -1} {
    set pins [lindex $taps $k]
    if {$next ne ""} {
      lappend pins $next
    }
    if {![llength $pins]} continue
    lassign [lindex $places [expr {$k - 1}] 1] x y
    set buffer [insert_buffer -buffer_cell $plan_repeater_cell -load_pins [get_pins $pins] \
      -location [list [microns $x] [microns $y]] -buffer_name plan_repeater -net_name plan_net]
    lappend repeaters [$buffer getName]
    lappend chain_nets [[[[block] findInst [$buffer getName]] findITerm Y] getNet]
    set next "[$buffer getName]/A"
    incr index
    dict incr built $group
  }
  puts $log [join [list [$net getName] $group [llength $loads] [format %.1f [microns $total]] $count \
    [format %.1f [microns $spacing]] [format %.1f [microns $longest]]] ,]
}
close $log

# Drivers of the groups' nets that are long but shorter than a spacing
foreach inst $sized {
  if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
  set stronger [stronger_master [[$inst getMaster] getName]]
  if {$stronger ne ""} {
    $inst swapMaster [[ord::get_db] findMaster $stronger]
    incr resized
  }
}

# Repair resizes and removes no planned repeater
foreach name $repeaters {
  set_dont_touch [get_cells $name]
}

foreach net [[block] getNets] {
  $net clearGuides
}
puts "repeaters: $index placed on [llength $candidates] nets, $resized drivers resized"
dict for {group count} $built {
  puts [format "repeaters: %-16s %5d" $group $count]
}
dict for {group count} $unchained {
  puts [format "repeaters: %-16s %5d nets without a free place on their route" $group $count]
}

