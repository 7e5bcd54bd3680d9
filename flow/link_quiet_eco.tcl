# STATUS link quiet, made in metal on the base's final top from its spare cells
#
# The change adds two registers (u_l2_link.link_quiet and u_control_registers.quiet_seen) and one term
# to the read data bit 6 (u_control_registers.acknowledge_rdata[6]), as the synthesis of the new RTL
# shows (change_cones.txt). Each cone is written here as an AND of literals of base registers and
# partition pins, mapped onto spare NAND2, NOR2 and inverters, each taken from the free group nearest
# to its inputs, and the two registers are spare scan flops. The link corner's flop reaches the register
# block over spare repeaters. No cell is added, removed, moved or resized: spare pins leave their tie
# nets and join new nets, and only the nets whose pins changed are routed again.

source [file join [file dirname [info script]] common.tcl]

open_tree_stage $::env(BASE_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers

set repeater_reach 130.0
set first_reach 40.0

# Cones of the new RTL's synthesis that the change must match
set cones [open $::env(CHANGE_CONES)]
set derived [read $cones]
close $cones

# One cell by the name that the netlist prints, whose brackets the database may hold escaped
proc find_cell {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "link quiet ECO: $pattern matches [llength $found] cells"
  }
  lindex $found 0
}

# Literals: a register's value (through its QN pin) or a partition pin, each with the value that the
# AND needs
proc register_literal {pattern value anchor} {
  set net [[[find_cell $pattern] findITerm QN] getNet]
  # QN carries the inverse of the register, so a literal that needs a 1 is the inverse of this net
  tap_literal $net [expr {$value ? 1 : 0}] $anchor
}

proc pin_literal {inst_name pin value anchor} {
  set net [[[[block] findInst $inst_name] findITerm $pin] getNet]
  tap_literal $net [expr {$value ? 0 : 1}] $anchor
}

# A literal is tapped where its signal comes nearest to the cone, following the buffers and inverters
# that carry it. A partition's valid already runs to the link corner through the trunk's repeaters, so
# the link's AND is made there and not at the partition's edge.
proc tap_literal {net inverted anchor} {
  set best [list $net $inverted [net_place $net $anchor]]
  set pending [list [list $net $inverted]]
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set place [net_place $net $anchor]
    if {[distance $place $anchor] < [distance [lindex $best 2] $anchor]} {
      set best [list $net $inverted $place]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|HB|INV|CKINV)} $master] || [string match spare_* [$inst getName]]} continue
      set out [$inst findITerm Y]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
      lappend pending [list [$out getNet] [expr {[regexp {^(INV|CKINV)} $master] ? !$inverted : $inverted}]]
    }
  }
  return $best
}

proc net_place {net anchor} {
  set best {}
  set best_distance 1e9
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set place [list [microns $x] [microns $y]]
    set gap [distance $place $anchor]
    if {$gap < $best_distance} {
      set best $place
      set best_distance $gap
    }
  }
  return $best
}

# Free spares: every input still on a tie net of its group
proc free_spare {kind place} {
  global used
  lassign $place x y
  set best ""
  set best_distance 1e9
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_\[0-9\]+_${kind}_\[0-9\]+\$" $name] || [dict exists $used $name]} continue
    set box [$inst getBBox]
    set distance [expr {abs([microns [$box xMin]] - $x) + abs([microns [$box yMin]] - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "link quiet ECO: no free $kind spare left"
  }
  dict set used [$best getName] [list $kind $best_distance]
  $best setDoNotTouch 0
  return $best
}

set used {}
set touched {}
set new_nets {}
set serial 0

# Moves a spare's input pin from its tie net to a net
proc take_pin {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  set tie [$iterm getNet]
  if {$tie eq "NULL" || ![string match spare_*_low_* [$tie getName]]} {
    error "link quiet ECO: [$inst getName]/$pin is not on a tie net"
  }
  # The tie net stays kept from repair once the pin has left it
  $tie setDoNotTouch 0
  $iterm disconnect
  $tie setDoNotTouch 1
  $iterm connect $net
  dict set touched [$tie getName] 1
  dict set touched [$net getName] 1
}

# Moves a base cell's pin to a new net, and both nets are routed again
proc move_pin {iterm net} {
  global touched
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  dict set touched [$old getName] 1
  dict set touched [$net getName] 1
}

proc new_output {inst pin} {
  global serial new_nets
  set net [odb::dbNet_create [block] link_quiet_eco_[incr serial]]
  [$inst findITerm $pin] connect $net
  lappend new_nets [$net getName]
  return $net
}

proc cell_place {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc midpoint {a b} {
  list [expr {([lindex $a 0] + [lindex $b 0]) / 2}] [expr {([lindex $a 1] + [lindex $b 1]) / 2}]
}

# A literal as the inverse of its net, through a spare inverter
proc invert {literal} {
  lassign $literal net inverted place
  set inst [free_spare invx2 $place]
  take_pin $inst A $net
  list [new_output $inst Y] [expr {!$inverted}] [cell_place $inst]
}

# Two literals as one: NAND2 of true nets, or NOR2 of inverted ones. A literal further than the first
# reach from the gate comes over a repeater, so that no base net gains a long branch, and an inverter
# evens out two literals of opposite sense.
proc combine {a b} {
  global first_reach
  set place [nearest_free_gate [midpoint [lindex $a 2] [lindex $b 2]]]
  if {[distance [lindex $a 2] $place] > $first_reach} {
    set a [repeat_to $a $place]
  }
  if {[distance [lindex $b 2] $place] > $first_reach} {
    set b [repeat_to $b $place]
  }
  if {[lindex $a 1] != [lindex $b 1]} {
    set b [invert $b]
  }
  lassign $a net_a inverted place_a
  lassign $b net_b - place_b
  set kind [expr {$inverted ? "nor2x1" : "nand2x1"}]
  set inst [free_spare $kind $place]
  take_pin $inst A $net_a
  take_pin $inst B $net_b
  list [new_output $inst Y] [expr {!$inverted}] [cell_place $inst]
}

# Where the nearest free two-input gate stands
proc nearest_free_gate {place} {
  global used
  set best $place
  set best_distance 1e9
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_[0-9]+_(nand|nor)2x1_[0-9]+$} $name] || [dict exists $used $name]} continue
    set spot [cell_place $inst]
    if {[distance $spot $place] < $best_distance} {
      set best $spot
      set best_distance [distance $spot $place]
    }
  }
  return $best
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# AND of literals, nearest pairs first. A literal (net inverted place) stands for the net, or for its
# inverse when inverted is 1.
proc and_tree {literals sink} {
  global first_reach
  # Far literals come to the sink over repeaters first, so that no spare of drive 1 sees a long wire
  set literals [lmap literal $literals {
    expr {[distance [lindex $literal 2] $sink] > $first_reach ? [repeat_to $literal $sink] : $literal}
  }]
  while {[llength $literals] > 1} {
    set best {}
    set best_distance 1e9
    for {set i 0} {$i < [llength $literals]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $literals]} {incr j} {
        set a [lindex $literals $i]
        set b [lindex $literals $j]
        if {[lindex $a 1] != [lindex $b 1]} continue
        set gap [distance [lindex $a 2] [lindex $b 2]]
        if {$gap < $best_distance} {
          set best [list $i $j]
          set best_distance $gap
        }
      }
    }
    if {![llength $best]} {
      # One literal of each sense: the inverter goes on the first one
      set literals [lreplace $literals 0 0 [invert [lindex $literals 0]]]
      continue
    }
    lassign $best i j
    set joined [combine [lindex $literals $i] [lindex $literals $j]]
    set literals [lreplace [lreplace $literals $j $j] $i $i]
    lappend literals $joined
  }
  lindex $literals 0
}

# Spare repeaters from a literal to within the first reach of a place, each within the reach of the last.
# A BUFx4 serves where one is free, else an INVx2, which flips the literal's sense.
proc repeat_to {literal target} {
  global repeater_reach first_reach used
  lassign $literal net inverted place
  # The first repeater stands close, since a spare gate of drive 1 is slow on a long wire
  set reach $first_reach
  set progress [expr {-$first_reach}]
  while {[distance $place $target] > $first_reach} {
    set start_left [distance $place $target]
    set best ""
    foreach kind {bufx4 invx2} {
      set best_left 1e9
      foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_\[0-9\]+_${kind}_\[0-9\]+\$" $name] || [dict exists $used $name]} continue
        set spot [cell_place $inst]
        if {[distance $place $spot] > $reach} continue
        set left [distance $spot $target]
        if {$left < $start_left - $progress && $left < $best_left} {
          set best $inst
          set best_left $left
        }
      }
      if {$best ne ""} break
    }
    if {$best eq ""} {
      error "link quiet ECO: no free repeater within $reach um of $place towards $target"
    }
    dict set used [$best getName] [list $kind [distance $place [cell_place $best]]]
    $best setDoNotTouch 0
    take_pin $best A $net
    set net [new_output $best Y]
    if {$kind eq "invx2"} {
      set inverted [expr {!$inverted}]
    }
    set place [cell_place $best]
    set reach $repeater_reach
    set progress 10.0
  }
  list $net $inverted $place
}

# Cones of the change, as the synthesis of the new RTL derives them
set credits_register [find_cell {u_l2_link.u_transmit.link_credits\[3\]*}]
set link_corner [cell_place $credits_register]
set status_register [find_cell {u_control_registers.idle$*}]
set register_block [cell_place $status_register]

set link_literals [list \
  [register_literal {u_l2_link.u_transmit.link_credits\[3\]*} 1 $link_corner] \
  [register_literal {u_l2_link.u_transmit.in_message*} 0 $link_corner] \
  [register_literal {u_l2_link.station_tx_valid\[0\]*} 0 $link_corner] \
  [register_literal {u_l2_link.station_tx_valid\[1\]*} 0 $link_corner]]
foreach slice {0 1 2 3} {
  lappend link_literals [register_literal "u_l2_link.u_transmit.g_slice\\\[$slice\\\].u_buffer.one_beat*" 0 $link_corner]
  lappend link_literals [pin_literal u_slice$slice l2_tx_valid 0 $link_corner]
}
set reset_literal [register_literal {u_core_reset_fanout.copy_n\[0\]*} 1 $register_block]
set busy_literal [register_literal {u_control_registers.access_busy*} 1 $register_block]
set address_literals {}
foreach bit {0 1 2 3 4 5 6 7 8 9} {
  lappend address_literals [register_literal "u_control_registers.access_address\\\[$bit\\\]*" [expr {$bit == 1}] $register_block]
}

# The synthesis of the new RTL must add these registers and widen this cone, and no other cone may
# gain a leaf. Cones that resynthesis only narrowed (a leaf that the logic never needed) are listed in
# change_cones.txt and left to sign-off's equivalence check.
set expected {
  {new u_l2_link.link_quiet: u_core_reset_fanout.copy_n[0] u_l2_link.station_tx_valid[0] u_l2_link.station_tx_valid[1] u_l2_link.u_transmit.g_slice[0].u_buffer.one_beat u_l2_link.u_transmit.g_slice[1].u_buffer.one_beat u_l2_link.u_transmit.g_slice[2].u_buffer.one_beat u_l2_link.u_transmit.g_slice[3].u_buffer.one_beat u_l2_link.u_transmit.in_message u_l2_link.u_transmit.link_credits[3] u_slice0/l2_tx_valid u_slice1/l2_tx_valid u_slice2/l2_tx_valid u_slice3/l2_tx_valid}
  {new u_control_registers.quiet_seen: u_core_reset_fanout.copy_n[0] u_l2_link.link_quiet}
  {changed u_control_registers.acknowledge_rdata[6]: added u_control_registers.quiet_seen removed -}
}
set lines [split [string trim $derived] \n]
foreach line $expected {
  if {[lsearch -exact $lines $line] < 0} {
    error "link quiet ECO: the synthesis of the new RTL lacks: $line"
  }
}
foreach line $lines {
  if {[lsearch -exact $expected $line] >= 0} continue
  if {![regexp {^changed \S+: added - removed } $line]} {
    error "link quiet ECO: the synthesis of the new RTL also changes: $line"
  }
}

# The router takes its guides from here on, so the edits come after this
global_route -start_incremental

# New flops take the nearest leaf of the clock tree that reaches registers through buffers alone, so no
# clock gate stands before them
set clock_root [[[block] findBTerm clk] getNet]

# link_quiet in a spare flop of the link corner
set link_reset [register_literal {u_core_reset_fanout.copy_n\[0\]*} 1 $link_corner]
set link_flop [free_spare sdfhx1 $link_corner]
set link_next [and_tree [concat $link_literals [list $link_reset]] [cell_place $link_flop]]
if {[lindex $link_next 1]} {
  set link_next [invert $link_next]
}
take_pin $link_flop D [lindex $link_next 0]
take_pin $link_flop CLK [nearest_leaf_net $clock_root [$link_flop findITerm CLK]]
set link_quiet [list [new_output $link_flop QN] 1 [cell_place $link_flop]]

# quiet_seen in a spare flop of the register block
set flop [free_spare sdfhx1 $register_block]
set link_quiet [repeat_to $link_quiet [cell_place $flop]]
set quiet_next [and_tree [list $link_quiet $reset_literal] [cell_place $flop]]
if {[lindex $quiet_next 1]} {
  set quiet_next [invert $quiet_next]
}
take_pin $flop D [lindex $quiet_next 0]
take_pin $flop CLK [nearest_leaf_net $clock_root [$flop findITerm CLK]]
set quiet_seen [list [new_output $flop QN] 1 [cell_place $flop]]

# Read data bit 6 gains access_busy and STATUS address and quiet_seen, ORed into its old next state
set read_register [find_cell {u_control_registers.acknowledge_rdata\[6\]*}]
set status_read [and_tree [concat [list $busy_literal $quiet_seen] $address_literals] [cell_place $read_register]]
if {![lindex $status_read 1]} {
  set status_read [invert $status_read]
}
set next_pin [$read_register findITerm D]
set old_next [$next_pin getNet]
set inverter [free_spare invx2 [cell_place $read_register]]
take_pin $inverter A $old_next
set old_inverse [new_output $inverter Y]
set gate [free_spare nand2x1 [cell_place $read_register]]
take_pin $gate A $old_inverse
take_pin $gate B [lindex $status_read 0]
move_pin $next_pin [new_output $gate Y]

# Every spare input must now stand on its own group's tie net or on a driven net of the change
foreach inst [[block] getInsts] {
  if {![regexp {^spare_([0-9]+)_} [$inst getName]] || [string match spare_*_tie_* [$inst getName]]} continue
  regexp {^spare_([0-9]+)_} [$inst getName] -> group
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} continue
    if {[$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "link quiet ECO: [$inst getName]/[[$iterm getMTerm] getName] is open"
    }
    if {[string match spare_*_low_* [$net getName]]} {
      if {[$net getName] ni [list spare_${group}_low_0 spare_${group}_low_1]} {
        error "link quiet ECO: [$inst getName] sits on another group's tie net [$net getName]"
      }
    } elseif {[$net getFirstOutput] eq "NULL" && ![llength [$net getBTerms]]} {
      error "link quiet ECO: [$inst getName]/[[$iterm getMTerm] getName] sits on undriven net [$net getName]"
    }
  }
}

# Wires of every net whose pins changed go, and the router lays them again
set rerouted 0
foreach name [dict keys $touched] {
  set wire [[[block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/change_route_drc.rpt -verbose 1
global_connect

set violations [required_hook drc_count $report_dir/change_drc.rpt]
set antennas [check_antennas -report_file $report_dir/change_antennas.rpt]

write_stage 8_final
set final_dir $build_dir/final
file mkdir $final_dir
write_def $final_dir/$level.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $final_dir/$level.v

# Record: spares taken, nets routed again, and the checks
set report [open $report_dir/link_quiet_eco.rpt w]
puts $report "spare kind distance_um"
foreach name [lsort -dictionary [dict keys $used]] {
  lassign [dict get $used $name] kind distance
  puts $report [format "%s %s %.1f" $name $kind $distance]
}
puts $report "spares_used [dict size $used]"
puts $report "nets_new [llength $new_nets]"
puts $report "nets_rewired_base [llength [lmap name [dict keys $touched] { expr {$name in $new_nets ? [continue] : $name} }]]"
puts $report "nets_rerouted $rerouted"
puts $report "drc_violations $violations"
puts $report "antenna_violations $antennas"
close $report
set checks [open $report_dir/8_final_checks.txt w]
puts $checks "drc_violations $violations"
puts $checks "antenna_violations $antennas"
close $checks
puts "link quiet ECO: [dict size $used] spares, [llength $new_nets] new nets, $violations DRC, $antennas antenna violations"
