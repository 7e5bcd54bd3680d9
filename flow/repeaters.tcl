# Planned repeaters of the top's long nets (the Bidarka-ROP plan, Repeater plan), sourced by the placement
# stage after global placement

source $flow_dir/net_groups.tcl

# Trial route
# The routes serve only as a preference for each net's path. Global routing after the clock tree
# replaces them.
global_route -allow_congestion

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

# Rows of the station flops and as many rows' height around them as given, one box for each pattern, in dbu
proc station_bands {count} {
  global plan_repeater_keepouts
  set rows [expr {$count * [[[lindex [[block] getRows] 0] getSite] getHeight]}]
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
    lappend boxes [list [expr {$x0 - $rows}] [expr {$y0 - $rows}] [expr {$x1 + $rows}] [expr {$y1 + $rows}]]
  }
  return $boxes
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

proc resize_driver {inst} {
  if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
    return 0
  }
  set stronger [stronger_master [[$inst getMaster] getName]]
  if {$stronger eq ""} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster $stronger]
  return 1
}

proc sta_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Nets of the planned groups
# Scan-in loads stay on the driver's own net and count for no chain, because the scan reorder behind the
# clock tree rewires them.
set blocks [block_boxes]
# The station flops are legalized after the repeaters and then spread by up to two rows each way, so the
# repeaters keep two rows further off
set bands [station_bands [expr {$plan_repeater_station_rows + 2}]]
set die [[block] getDieArea]
set chain_input $report_dir/5_repeaters_nets.txt
set input [open $chain_input w]
puts $input "grid [dbu $plan_repeater_gcell] [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach box $blocks {
  puts $input "block $box"
}
foreach box $bands {
  puts $input "band $box"
}
set candidates [dict create]
set sized {}
foreach net [[block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getBTerms]]} continue
  set loads [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" ? $iterm : [continue]}
  }]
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
  if {![dict exists $plan_repeater_spacing $group]} {
    lappend sized [$driver getInst]
    continue
  }
  # Only a partition's port buffer is held to the block reach. The staging register files drive their
  # short reads to the writer themselves.
  set spacing [dict get $plan_repeater_spacing $group]
  set driver_master [[$driver getInst] getMaster]
  set reach [expr {[$driver_master getName] in $partition_names ? $plan_repeater_block_reach : $spacing}]
  dict set candidates [$net getName] [list $net $driver $group]
  puts $input "net [$net getName] $group [dbu $spacing] [dbu $reach] [iterm_xy $driver]"
  foreach iterm $loads {
    puts $input "load [sta_pin_name $iterm] [iterm_xy $iterm]"
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $input "guide [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $input
foreach net [[block] getNets] {
  $net clearGuides
}

set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set chain_plan $report_dir/5_repeaters_plan.txt
set start [clock milliseconds]
exec python3 $flow_dir/../scripts/repeater_chains.py plan $chain_input $chain_plan --row $row_height
puts "repeaters: [dict size $candidates] nets planned in [expr {([clock milliseconds] - $start) / 1000.0}] s"

# Chains, far stages first, so that each repeater takes the loads behind it and the next repeater
set built [dict create]
set chains 0
set chain_nets {}
set chain_drivers {}
set resized 0
set repeaters {}
set placed_names [dict create]
set master [[ord::get_db] findMaster $plan_repeater_cell]
set half_width [expr {[$master getWidth] / 2}]
set half_height [expr {[$master getHeight] / 2}]
set planned 0
set plan [open $chain_plan]
while {[gets $plan line] >= 0} {
  set fields [split $line]
  if {[lindex $fields 0] eq "net"} {
    incr planned
    lassign [lrange $fields 1 end] name group - - - - count
    lassign [dict get $candidates $name] net driver
    set names [dict create]
    if {$count == 0} {
      # Color nets from the station onwards keep their own drive under a spacing, since their write
      # inputs of the staging files need the delay for hold
      if {$group ne "color_other"} {
        lappend sized [$driver getInst]
      }
      continue
    }
    incr chains
    lappend chain_nets $net
    set driver_inst [$driver getInst]
    if {![[$driver_inst getMaster] isBlock] && ![$driver_inst isDoNotTouch]} {
      incr resized [resize_driver $driver_inst]
      lappend chain_drivers $driver_inst
    }
    continue
  }
  if {$count == 0} continue
  lassign $fields - index x y
  if {$index == 0} continue
  set pins {}
  foreach target [lrange $fields 5 end] {
    lappend pins [expr {[string index $target 0] eq "@" ? "[dict get $names [string range $target 1 end]]/A" : $target}]
  }
  set buffer [insert_buffer -buffer_cell $plan_repeater_cell -load_pins [get_pins $pins] \
    -location [list [microns [expr {$x - $half_width}]] [microns [expr {$y - $half_height}]]] \
    -buffer_name plan_repeater -net_name plan_net]
  set buffer_name [$buffer getName]
  dict set names $index $buffer_name
  dict set placed_names $buffer_name [list $name $index]
  lappend repeaters $buffer_name
  lappend chain_nets [[[[block] findInst $buffer_name] findITerm Y] getNet]
  dict incr built $group
}
close $plan
if {$planned != [dict size $candidates]} {
  error "repeaters: the plan holds $planned of [dict size $candidates] nets"
}

# Drivers of the groups' nets that are long but need no repeater
foreach inst $sized {
  incr resized [resize_driver $inst]
}

# Repair resizes and removes no planned repeater
foreach name $repeaters {
  set_dont_touch [get_cells $name]
}

# Legal places for the repeaters alone
# Every other cell stands fixed meanwhile, and the station bands are blocked, so that the rows beside
# the station flops stay free for their hold cells. The repeaters then stay fixed, because the
# placement's own legalizing would move them back into the bands.
set held {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $placed_names [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
set blockages [lmap box $bands { odb::dbBlockage_create [block] {*}$box }]
legalize
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Checks of the legal places: stages within their spacing, and the station bands clear
set chain_places $report_dir/5_repeaters_places.txt
set places [open $chain_places w]
set near_stations 0
foreach name $repeaters {
  set inst [[block] findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts $places "[dict get $placed_names $name] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
  foreach band $bands {
    lassign $band x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr near_stations
      puts "repeaters: $name stands in a station band at [microns [$box xMin]] [microns [$box yMin]]"
    }
  }
}
close $places
if {[catch {exec python3 $flow_dir/../scripts/repeater_chains.py check $chain_plan $chain_places $report_dir/5_repeaters.csv} message]} {
  puts $message
  error "repeaters: chains over their spacing or reach, or the check did not run"
}
puts $message
puts "repeaters: $near_stations in the station bands"
if {$near_stations} {
  error "repeaters: $near_stations planned repeaters stand in the station bands"
}

puts "repeaters: [llength $repeaters] placed on $chains chains, $resized drivers resized"
dict for {group count} $built {
  puts [format "repeaters: %-16s %5d" $group $count]
}
