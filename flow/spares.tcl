# Spare cell groups, placed after the placement stage and legalized into the free sites around them

source [file join [file dirname [info script]] common.tcl]

open_stage $db_dir/5_place.odb
hook repair_settings

set db [ord::get_db]
set core [[block] getCoreArea]
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]

# Group contents, with the net each input pin is tied to
# Two tie cells share a group's inputs, so each drives about 20 pins within a few microns. Their nets take
# names of their own (spare_G_low_N), because a net named as a cell is misread in the parasitics.
set group_cells {}
foreach {kind count tie} $spare_group {
  set master [$db findMaster ${kind}_ASAP7_75t_$spare_flavor]
  if {$master eq "NULL"} {
    error "spares: no cell $kind in the kit's $spare_flavor flavor"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend group_cells [list [string tolower $kind]_$index $master $tie]
  }
}
set tie_master [$db findMaster ${spare_tie}_ASAP7_75t_$spare_flavor]
set group_area [expr {2 * [microns [$tie_master getWidth]] * [microns [$tie_master getHeight]]}]
foreach cell $group_cells {
  set master [lindex $cell 1]
  set group_area [expr {$group_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Where the level's registers stand
set registers {}
set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[is_register $inst]} {
    set box [$inst getBBox]
    lappend registers [list [$inst getName] [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
if {![llength $registers]} {
  error "spares: the level has no registers"
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Groups beside the units where late changes are likeliest, at the centroid of each unit's registers
set sites {}
foreach {unit count} $spare_units {
  set members [lsearch -all -inline -glob -index 0 $registers $unit]
  if {![llength $members]} {
    error "spares: no register matches $unit"
  }
  lassign [centroid $members] x y
  for {set index 0} {$index < $count} {incr index} {
    # Further groups of a unit stand four rows apart, north and south in turn
    set offset [expr {(($index + 1) / 2) * 4 * [microns $row_height] * ($index % 2 ? 1 : -1)}]
    lappend sites [list $unit $x [expr {$y + $offset}]]
  }
}

# The rest on a grid, one group at the register centroid of each bin that holds registers
set bins {}
foreach register $registers {
  lassign $register name x y
  set key [expr {int(($x - [microns [$core xMin]]) / $spare_pitch)}],[expr {int(($y - [microns [$core yMin]]) / $spare_pitch)}]
  dict lappend bins $key $register
}
foreach key [lsort [dict keys $bins]] {
  lassign [centroid [dict get $bins $key]] x y
  lappend sites [list grid $x $y]
}

# Registers still further than the reach from every group get one of their own
proc nearest_site {x y} {
  global sites
  set best 1e9
  foreach site $sites {
    set distance [expr {hypot($x - [lindex $site 1], $y - [lindex $site 2])}]
    set best [expr {min($best, $distance)}]
  }
  return $best
}
foreach register $registers {
  lassign $register name x y
  if {[nearest_site $x $y] > $spare_reach} {
    lappend sites [list reach $x $y]
  }
}

set spare_area [expr {[llength $sites] * $group_area}]
set share [expr {100.0 * $spare_area / $cell_area}]
if {$share > $spare_share_limit} {
  error [format "spares: %d groups take %.2f%% of the cell area, over the plan's %.1f%%" [llength $sites] $share $spare_share_limit]
}

# Cells of each group in a row from the site, which legalizing then fits into the free sites around it
set group 0
foreach site $sites {
  lassign $site origin x y
  set ties {}
  foreach tie {0 1} {
    set tie_cell [odb::dbInst_create [block] $tie_master spare_${group}_tie_$tie]
    set net [odb::dbNet_create [block] spare_${group}_low_$tie]
    foreach iterm [$tie_cell getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    dict set ties $tie [list $tie_cell $net]
  }
  set cells [list [lindex [dict get $ties 0] 0] [lindex [dict get $ties 1] 0]]
  foreach cell $group_cells {
    lassign $cell suffix master tie
    set inst [odb::dbInst_create [block] $master spare_${group}_$suffix]
    set net [lindex [dict get $ties $tie] 1]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || ([$iterm getSigType] eq "CLOCK" && ![$iterm isOutputSignal])} {
        $iterm connect $net
      }
    }
    lappend cells $inst
  }
  foreach tie {0 1} {
    [lindex [dict get $ties $tie] 1] setDoNotTouch 1
  }

  set cursor [expr {max([$core xMin], min([dbu $x], [$core xMax] - [dbu 12.0]))}]
  set row_y [expr {[$core yMin] + int(([dbu $y] - [$core yMin]) / $row_height) * $row_height}]
  set row_y [expr {max([$core yMin], min($row_y, [$core yMax] - $row_height))}]
  foreach inst $cells {
    $inst setOrient R0
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
    # Flops stay free of dont-touch, because the tree builder stops at a dont-touch flop. With every input
    # tied they have no timed path, so no repair reaches them.
    if {![is_register $inst]} {
      $inst setDoNotTouch 1
    }
  }
  incr group
}
# Only the spares move while they are legalized, into free sites near their groups' places, so the
# rest of the placement stays as it was.
set locked {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Spare inputs must all stand on a tie net, and every output open
set open_inputs 0
foreach inst [[block] getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && ![string match spare_*_low_* [$net getName]]} {
        error "spares: output [$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
      }
    } elseif {$net eq "NULL"} {
      incr open_inputs
    }
  }
}
if {$open_inputs} {
  error "spares: $open_inputs spare inputs are not tied"
}

write_stage 5_spares

# Report: each group and the reach of the nearest group from every register
set report [open $report_dir/spares.rpt w]
puts $report "group origin x y"
set group 0
foreach site $sites {
  lassign $site origin x y
  puts $report [format "%d %s %.1f %.1f" $group $origin $x $y]
  incr group
}
set farthest 0.0
foreach register $registers {
  lassign $register name x y
  set farthest [expr {max($farthest, [nearest_site $x $y])}]
}
close $report
set summary [open $report_dir/spares_summary.txt w]
puts $summary "spare_groups [llength $sites]"
puts $summary "spare_cells [expr {[llength $sites] * ([llength $group_cells] + 2)}]"
puts $summary [format "spare_area_um2 %.2f" $spare_area]
puts $summary [format "cell_area_um2 %.2f" $cell_area]
puts $summary [format "spare_share_percent %.2f" $share]
puts $summary [format "register_reach_max_um %.1f" $farthest]
close $summary
puts [format "spares: %d groups, %.2f um2, %.2f%% of %.1f um2, farthest register %.1f um from a group" \
  [llength $sites] $spare_area $share $cell_area $farthest]
