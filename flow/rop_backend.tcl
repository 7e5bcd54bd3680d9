# Top-level settings

set partition_names {mask_slice fragment_writer}

# Floorplan
# Two rows of slices lie between a north trunk, the spine and a south trunk, with the west strip for input,
# hash and registers and the east column for the writer, the staging macros and the L2 link. The die is
# 500 x 250 um, a whole number of 50 um bump pitches wide, and the spine and column channel are a whole
# number of rows under 12 um. The edge trunks take the rest of the height, about 24 um each, because they
# hold the bus stations, their port buffers and the repeaters of the long trunk nets.
set channel 11.88
set die_height 250.0
set bump_pitch 50.0
set west_strip_least 50.0
# The strip east of the writer holds the render-output port buffers. It is 2 um of the writer's halo
# and a row area wider than the M5 strap pitch, so that it gets a pair of supply straps.
set east_margin 8.0
set macro_halo 2.0
set core_margin {0.432 0.54}

proc partition_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

proc level_core_box {cell_area} {
  global channel die_height bump_pitch west_strip_least east_margin macro_halo core_margin
  lassign [partition_size mask_slice] slice_width slice_height
  lassign [partition_size fragment_writer] writer_width writer_height
  set least [expr {$west_strip_least + 2 * $slice_width + 2 * $channel + $writer_width + $east_margin}]
  set width [expr {ceil($least / $bump_pitch) * $bump_pitch}]
  if {$die_height < 2 * $slice_height + 3 * $channel} {
    error "rop_backend: a die height of $die_height um leaves edge trunks narrower than the spine"
  }
  lassign $core_margin margin_x margin_y
  list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$die_height - $margin_y}]
}

# South edge trunk height, in whole rows
proc edge_trunk {die_height slice_height} {
  global channel
  snap_down [expr {($die_height - $channel - 2 * $slice_height) / 2}] 0.27
}

# Slices 0 and 1 face the north trunk, 2 and 3 the south trunk, so all four clock pins face the spine.
set slice_orientations {u_slice0 R0 u_slice1 MY u_slice2 MX u_slice3 R180}

proc place_level_macros {core_width} {
  global channel west_strip_least east_margin macro_halo slice_orientations core_margin
  set die [[block] getDieArea]
  set die_width [microns [$die dx]]
  set die_height [microns [$die dy]]
  lassign [partition_size mask_slice] slice_width slice_height
  lassign [partition_size fragment_writer] writer_width writer_height

  # Slice array, from the west strip eastwards
  # Partitions are placed on the top's tracks (x on 0.432 um, the writer's y on 8.64 um), because their
  # pins lie on their own tracks. Off by 0.006 to 0.042 um, every pin took a jog and the router's markers
  # crowded the slices' trunk edges.
  set west_strip [snap_down [expr {$die_width - $east_margin - $writer_width - 2 * $slice_width - 2 * $channel}] 0.432]
  set columns [list $west_strip [expr {$west_strip + $slice_width + $channel}]]
  set writer_x [expr {$west_strip + 2 * $slice_width + 2 * $channel}]
  set east_column $writer_x
  set trunk [edge_trunk $die_height $slice_height]
  set rows [list [expr {$trunk + $slice_height + $channel}] $trunk]
  foreach {name orientation} $slice_orientations {
    set index [string index $name end]
    set x [lindex $columns [expr {$index % 2}]]
    set y [lindex $rows [expr {$index / 2}]]
    place_block $name $x $y $orientation
  }

  # Writer at the east edge, its clock pin on the spine
  set writer_y [expr {round(($trunk + $slice_height + $channel / 2 - $writer_height / 2) / 8.64) * 8.64}]
  place_block u_writer $writer_x $writer_y R0

  # Staging macros in the north-east corner, two back-to-back pairs with their pin edges to the logic,
  # their north edges level with the north slices' outer edge
  set staging [lsort -dictionary [lmap inst [find_macros_of fakeregfile_64x64] { $inst getName }]]
  if {[llength $staging] != 4} {
    error "rop_backend expects 4 staging macros, found [llength $staging]"
  }
  set width [macro_width fakeregfile_64x64]
  set height [macro_height fakeregfile_64x64]
  set corner_width [expr {$die_width - $east_column}]
  set pair [expr {2 * $width + 2 * $macro_halo}]
  set gap [expr {($corner_width - 2 * $pair) / 3}]
  set y [expr {[lindex $rows 0] + $slice_height - $height}]
  set core [[block] getCoreArea]
  for {set index 0} {$index < 2} {incr index} {
    set x [expr {$east_column + $gap + $index * ($pair + $gap)}]
    place_core_macro [lindex $staging [expr {2 * $index}]] [expr {$x - [microns [$core xMin]]}] [expr {$y - [microns [$core yMin]]}] R0
    place_core_macro [lindex $staging [expr {2 * $index + 1}]] [expr {$x + $width + 2 * $macro_halo - [microns [$core xMin]]}] [expr {$y - [microns [$core yMin]]}] MY
  }
  return [list $die_height $columns $slice_width $writer_y $writer_height]
}

# Pins by interface. Quad, retire, register port, clocks, resets and scan stand on the west edge, render
# output and L2 on the east, and the read-return bus enters south and leaves north over the inner halves
# of the slices, five M7 tracks a bit.
set bus_pin_pitch 0.32
proc place_level_pins {anchor} {
  global bus_pin_pitch
  lassign $anchor die_height columns slice_width writer_y writer_height
  place_clock_pin clk M4 [expr {$die_height / 2}] left
  place_clock_pin reg_clk M4 [expr {$die_height / 2 - 20.0}] left

  # Each read-return bit enters and leaves at the same x, so that it runs straight up on M7.
  set bus_centre [expr {([lindex $columns 0] + [lindex $columns 1] + $slice_width) / 2}]
  set bus_bits {}
  for {set bit 0} {$bit < 512} {incr bit} {
    lappend bus_bits data\[$bit\]
  }
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend bus_bits ctl\[$bit\]
  }
  set first [expr {$bus_centre - ([llength $bus_bits] - 1) * $bus_pin_pitch / 2}]
  set die_top [microns [[[block] getDieArea] yMax]]
  foreach bit $bus_bits {
    # On the nearest M7 track (offset 0.016 um, pitch 0.064 um)
    set x [expr {0.016 + 0.064 * round(($first - 0.016) / 0.064)}]
    place_pin -pin_name rrb_in_$bit -layer M7 -location [list $x 0] -force_to_die_boundary
    place_pin -pin_name rrb_out_$bit -layer M7 -location [list $x $die_top] -force_to_die_boundary
    set first [expr {$first + $bus_pin_pitch}]
  }

  set groups {west {} rop {} l2 {}}
  foreach term [signal_terms] {
    set name [$term getName]
    switch -glob $name {
      rrb_* { continue }
      rop_* { dict lappend groups rop $name }
      l2_* { dict lappend groups l2 $name }
      default { dict lappend groups west $name }
    }
  }
  set_io_pin_constraint -pin_names [dict get $groups west] -region left:*
  set_io_pin_constraint -pin_names [dict get $groups rop] -region right:[format %.2f-%.2f $writer_y [expr {$writer_y + $writer_height}]]
  set_io_pin_constraint -pin_names [dict get $groups l2] -region right:[format %.2f-%.2f 0 $writer_y]
  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
}

# Placement regions
# The top's logic is kept out of the channels, which carry the crossing wires. Synthesis names registers
# by unit but not the gates between them, so each gate takes the unit of most of its neighbours. The
# regions are inclusive, so that repair and clock buffers can still go anywhere.
set region_units {
  west_strip {u_input_queue u_slot_allocator u_dispatch u_retire_router u_register_port u_control_registers u_core_reset u_port_reset}
  staging_corner {u_color_staging}
  link_corner {u_l2_link}
}
set region_fanout_limit 40
# The color station joins no region and has fixed places of its own (place_color_station). Held in
# the spine it doubled the overflow at global route, and placed freely it sat against slice 0's pins,
# where repair packed 860 slew buffers in front of it (scratch run of the 500 x 250 um outline).
set region_exceptions {u_color_staging.station_}
# The core reset's copies drive gates of every unit, so their nets cast no vote. Two gates of the link's
# transmit logic on reset copy 0 went to the west strip, 330 um from their unit, and placement read
# -1.6 ns on the link's credit paths (first layout of the register-port fix).
set region_broadcast_drivers {u_core_reset_fanout.}

# Unit of every standard cell, by name or else by its neighbours on nets of moderate fanout
proc cell_units {} {
  global region_units region_fanout_limit region_exceptions region_broadcast_drivers
  set units {}
  set free {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set unit ""
    dict for {region prefixes} $region_units {
      foreach prefix $prefixes {
        if {[string match $prefix* [$inst getName]]} {
          set unit $region
        }
      }
    }
    foreach prefix $region_exceptions {
      if {[string match $prefix* [$inst getName]]} {
        set unit ""
      }
    }
    if {$unit ne ""} {
      dict set units [$inst getName] $unit
    } elseif {![regexp {\.} [$inst getName]]} {
      lappend free $inst
    }
  }

  while {[llength $free]} {
    set found {}
    set rest {}
    foreach inst $free {
      set votes {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set neighbours [$net getITerms]
        if {[llength $neighbours] > $region_fanout_limit} continue
        set broadcast 0
        foreach other $neighbours {
          if {[$other isOutputSignal]} {
            foreach prefix $region_broadcast_drivers {
              if {[string match $prefix* [[$other getInst] getName]]} {
                set broadcast 1
              }
            }
          }
        }
        if {$broadcast} continue
        foreach other $neighbours {
          set name [[$other getInst] getName]
          if {[dict exists $units $name]} {
            dict incr votes [dict get $units $name]
          }
        }
      }
      if {[dict size $votes] == 0} {
        lappend rest $inst
        continue
      }
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      lappend found [$inst getName] $best
    }
    if {[llength $found] == 0} break
    foreach {name unit} $found {
      dict set units $name $unit
    }
    set free $rest
  }
  return $units
}

proc place_level_regions {} {
  set core [[block] getCoreArea]
  foreach name {u_slice0 u_slice1 u_slice2 u_writer} {
    set box [[[block] findInst $name] getBBox]
    dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [dict get $boxes u_slice0] west0 south0 east0 north0
  lassign [dict get $boxes u_slice1] west1 south1 east1 north1
  lassign [dict get $boxes u_slice2] west2 south2 east2 north2
  lassign [dict get $boxes u_writer] writer_west writer_south writer_east writer_north
  set areas [list \
    west_strip [list [$core xMin] [$core yMin] [expr {$west0 - [dbu 2.0]}] [$core yMax]] \
    staging_corner [list $east1 $writer_north [$core xMax] [$core yMax]] \
    link_corner [list $east1 [$core yMin] [$core xMax] $writer_south]]

  set members {}
  dict for {name unit} [cell_units] {
    dict lappend members $unit [[block] findInst $name]
  }
  dict for {name area} $areas {
    set region [odb::dbRegion_create [block] $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$area
    set cells [expr {[dict exists $members $name] ? [dict get $members $name] : {}}]
    foreach inst $cells {
      $region addInst $inst
    }
    puts "regions: [llength $cells] cells in $name"
  }

  place_bus_stations [expr {[$core yMin] + ($south2 - [$core yMin]) / 2}] [expr {$north0 + ([$core yMax] - $north0) / 2}]
  place_bus_repeaters [expr {($north2 + $south0) / 2}]
  place_color_station [expr {$north0 + ([$core yMax] - $north0) / 2}] $east1
}

# Bus stations
# Each bit's station flop sits in its edge trunk right over or under the bit's pins, in a few rows around
# the trunk's middle, so that the bit runs straight from pin to flop to the other trunk with no jog.
set station_rows 6

proc place_bus_stations {south_middle north_middle} {
  global station_rows
  set row_height [dbu 0.27]
  set site [dbu 0.054]
  set placed 0
  foreach row [[block] getRows] {
    dict set orientations [[$row getBBox] yMin] [$row getOrient]
  }
  foreach {station port middle} [list u_bus_south rrb_in $south_middle u_bus_north rrb_out $north_middle] {
    set first_row [expr {($middle / $row_height - $station_rows / 2) * $row_height}]
    foreach term [[block] getBTerms] {
      if {![regexp "^${port}_(data|ctl)\\\[(\[0-9\]+)\\\]\$" [$term getName] -> field bit]} continue
      set flop [[block] findInst "$station.out_$field\\\[$bit\\\]\$_DFF_P_"]
      if {$flop eq "NULL"} {
        error "bus stations: no flop for [$term getName] in $station"
      }
      set box [[lindex [$term getBPins] 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$flop getMaster] getWidth] / 2}]
      set x [expr {$x / $site * $site}]
      set row [expr {($bit + ($field eq "ctl" ? 2 : 0)) % $station_rows}]
      set y [expr {$first_row + $row * $row_height}]
      $flop setOrient [dict get $orientations $y]
      $flop setLocation $x $y
      $flop setPlacementStatus FIRM
      incr placed
    }
  }
  puts "bus stations: $placed flops placed under their pins"
}

# Color station
# Its flops stand in the north trunk above the bus station, one row for each staging register file's 64
# bits, spread over the trunk's east half, with the write controls at the east end. The trunk's rows by
# the slices' pins stay free for the slices' own repeaters.
set color_station_first_row 4
set color_station_span 180.0

proc place_color_station {north_middle east} {
  global color_station_first_row color_station_span
  set row_height [dbu 0.27]
  set site [dbu 0.054]
  foreach row [[block] getRows] {
    dict set orientations [[$row getBBox] yMin] [$row getOrient]
  }
  set middle_row [expr {$north_middle / $row_height * $row_height}]
  set first_x [expr {$east - [dbu $color_station_span]}]
  set step [expr {[dbu $color_station_span] / 66}]
  set placed 0
  foreach inst [[block] getInsts] {
    if {![regexp {^u_color_staging\.station_(color|slot|slice|valid)(\\\[([0-9]+)\\\])?} [$inst getName] -> field - index]} continue
    if {$field eq "color"} {
      set row [expr {$index / 64}]
      set column [expr {$index % 64}]
    } elseif {$field eq "slot"} {
      set row [expr {$index / 2}]
      set column [expr {64 + $index % 2}]
    } elseif {$field eq "slice"} {
      set row 3
      set column [expr {64 + $index}]
    } else {
      set row 3
      set column 66
    }
    set y [expr {$middle_row + ($color_station_first_row + $row) * $row_height}]
    set x [expr {($first_x + $column * $step) / $site * $site}]
    $inst setOrient [dict get $orientations $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr placed
  }
  if {$placed != 265} {
    error "color station: placed $placed flops, expected 265"
  }
  puts "color station: $placed flops placed in the north trunk"
}

# Bus repeaters
# Each bit's inverter between the two stations is placed in the spine on the bit's own M7 line, so that
# the bit runs straight from station to station. Placed freely, the inverters went to the column channel,
# where repair strung up to eleven buffers a bit (scratch run of the 500 x 250 um outline).
set repeater_rows 4
set repeater_cell INVx3_ASAP7_75t_R

proc place_bus_repeaters {spine_middle} {
  global repeater_rows repeater_cell
  set row_height [dbu 0.27]
  set site [dbu 0.054]
  set first_row [expr {($spine_middle / $row_height - $repeater_rows / 2) * $row_height}]
  foreach row [[block] getRows] {
    dict set orientations [[$row getBBox] yMin] [$row getOrient]
  }
  set master [[ord::get_db] findMaster $repeater_cell]
  set placed 0
  set kept {}
  foreach term [[block] getBTerms] {
    if {![regexp {^rrb_in_(data|ctl)\[([0-9]+)\]$} [$term getName] -> field bit]} continue
    set south [[block] findInst "u_bus_south.out_$field\\\[$bit\\\]\$_DFF_P_"]
    set north [[block] findInst "u_bus_north.out_$field\\\[$bit\\\]\$_DFF_P_"]
    set loads {}
    foreach iterm [[[$south findITerm QN] getNet] getITerms] {
      if {[$iterm getInst] ne $south} {
        lappend loads [$iterm getInst]
      }
    }
    set repeater [lindex $loads 0]
    if {[llength $loads] != 1 || ![string match INV* [[$repeater getMaster] getName]] ||
        [[$repeater findITerm Y] getNet] ne [[$north findITerm D] getNet]} {
      error "bus repeaters: [$term getName] does not pass exactly one inverter between the stations"
    }
    $repeater swapMaster $master
    set box [[lindex [$term getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
    set x [expr {$x / $site * $site}]
    set y [expr {$first_row + (($bit + ($field eq "ctl" ? 2 : 0)) % $repeater_rows) * $row_height}]
    $repeater setOrient [dict get $orientations $y]
    $repeater setLocation $x $y
    $repeater setPlacementStatus FIRM
    lappend kept $repeater
    incr placed
  }

  # The repair keeps off the inverters and their wires to the north station. The bus has over 500 ps of
  # slack, but the repair after placement moved the inverters to the south station and strung 1,405
  # buffers through the column channel at 1.0.
  foreach repeater $kept {
    set_dont_touch [get_cells [$repeater getName]]
    set_dont_touch [get_nets [[[$repeater findITerm Y] getNet] getName]]
  }
  puts "bus repeaters: $placed inverters placed in the spine"
}

# Scan enable tree
# The scan enable tree is built here by region and kept from repair, because repair's own tree left
# 40 pins at up to 324 ps of slew at SS against 320 ps. Leaf buffers drive at most 32 pins in each
# 30 um tile, and branches stand at the centre of 100 um and 250 um squares.
set tree_ports {scan_en}
set tree_levels {{30.0 32 BUFx4f_ASAP7_75t_R} {100.0 12 BUFx8_ASAP7_75t_R} {250.0 8 BUFx12f_ASAP7_75t_R}}

# Repeaters at most tree_repeat_distance apart, east-west first
# Without them the root's wires across the die reached 0.97 ns of slew (scratch run of the
# 500 x 250 um outline).
set tree_repeat_distance 60.0
set tree_repeater_cell BUFx8_ASAP7_75t_R

proc tree_connect {iterm net from_x from_y to_x to_y name} {
  global tree_repeat_distance tree_repeater_cell
  set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {int(ceil($distance / double([dbu $tree_repeat_distance]))) - 1}]
  set made {}
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$distance * $index / ($count + 1.0)}]
    set run_x [expr {abs($to_x - $from_x)}]
    if {$along <= $run_x} {
      set x [expr {$from_x + ($to_x >= $from_x ? 1 : -1) * $along}]
      set y $from_y
    } else {
      set x $to_x
      set y [expr {$from_y + ($to_y >= $from_y ? 1 : -1) * ($along - $run_x)}]
    }
    set serial [llength [[block] getInsts]]
    set repeater [odb::dbInst_create [block] [[ord::get_db] findMaster $tree_repeater_cell] ${name}_$serial]
    set next [odb::dbNet_create [block] ${name}_net_$serial]
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $next
    $repeater setLocation [expr {round($x)}] [expr {round($y)}]
    $repeater setPlacementStatus PLACED
    lappend made $repeater $next
    set net $next
  }
  $iterm connect $net
  return $made
}

proc place_level_trees {} {
  global tree_ports tree_levels
  foreach port $tree_ports {
    set root [[[[block] findBTerm $port] getNet] getFirstOutput]
    set loads {}
    foreach net [list [[block] findNet $port]] {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match port_in_buffer* [[$iterm getInst] getName]]} {
          set root [$iterm getInst]
        }
      }
    }
    if {$root eq "NULL" || ![string match port_in_buffer* [$root getName]]} {
      error "trees: $port has no port buffer to root its tree"
    }
    set trunk [[$root findITerm Y] getNet]
    foreach iterm [$trunk getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [[$iterm getInst] getLocation] x y
        }
        lappend loads [list $iterm $x $y]
      }
    }
    set sinks [llength $loads]
    set buffers 0
    set made {}
    set level 0
    foreach spec $tree_levels {
      lassign $spec tile most cell
      set tile [dbu $tile]
      set groups {}
      foreach load $loads {
        lassign $load iterm x y
        dict lappend groups "[expr {$x / $tile}],[expr {$y / $tile}]" $load
      }
      set next {}
      dict for {key members} $groups {
        set members [lsort -integer -index 1 $members]
        for {set first 0} {$first < [llength $members]} {incr first $most} {
          set chunk [lrange $members $first [expr {$first + $most - 1}]]
          set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $cell] ${port}_tree_${level}_$buffers]
          set net [odb::dbNet_create [block] ${port}_tree_net_${level}_$buffers]
          [$buffer findITerm Y] connect $net
          set sum_x 0
          set sum_y 0
          foreach load $chunk {
            lassign $load iterm x y
            incr sum_x $x
            incr sum_y $y
          }
          set x [expr {$sum_x / [llength $chunk]}]
          set y [expr {$sum_y / [llength $chunk]}]
          foreach load $chunk {
            lassign $load iterm load_x load_y
            $iterm disconnect
            set made [concat $made [tree_connect $iterm $net $x $y $load_x $load_y ${port}_tree_repeater]]
          }
          $buffer setLocation $x $y
          $buffer setPlacementStatus PLACED
          lappend made $buffer $net
          lappend next [list [$buffer findITerm A] $x $y]
          incr buffers
        }
      }
      set loads $next
      incr level
    }
    lassign [$root getLocation] root_x root_y
    foreach load $loads {
      lassign $load iterm x y
      set made [concat $made [tree_connect $iterm $trunk $root_x $root_y $x $y ${port}_tree_repeater]]
    }
    foreach {buffer net} $made {
      set_dont_touch [get_cells [$buffer getName]]
      set_dont_touch [get_nets [$net getName]]
    }
    set_dont_touch [get_nets [$trunk getName]]
    puts "trees: $port drives $sinks pins through $buffers buffers in [llength $tree_levels] levels, [llength $loads] at the root"
  }
}

# Power grid
# The M8 and M9 mesh carries two 2 um straps of each rail every 10 um, 2.5 um apart, because the kit
# allows no wider strap and one strap a rail left the top's drop at 1.98% against the 2.0% limit. The
# 10 um pitch puts a strap of the right rail through every bump row and column (VDD bumps at 12.5 + 50i um,
# VSS 25 um further). A mesh strap every 50 um dropped 6.45% on VSS at the staging register files in
# the first whole sign-off run.
set m5_strap_pitch 5.4
set m6_strap_pitch 5.4
set supply_pin_layers {M9}
set mesh_width 2.0
set mesh_pitch 10.0
set mesh_second 2.5
set first_bump {VDD 12.5 VSS 37.5}

proc level_power_grid {} {
  global mesh_pitch mesh_second mesh_width first_bump core_margin
  lassign $core_margin margin_x margin_y
  # M7 straps stand in VDD and VSS pairs every 5.4 um, each pair's middle 1.08 um from the partitions'
  # centres, because sign-off feeds a partition's current at its centre. With single straps every 10.8 um
  # the writer's centre lay up to 5.4 um of M6 from the nearest VDD strap and dropped 20 mV.
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 4.944
  dict for {net bump} $first_bump {
    foreach shift [list 0.0 $mesh_second] {
      set phase [expr {fmod($bump + $shift, $mesh_pitch)}]
      add_pdn_stripe -grid core -layer M8 -nets $net -width $mesh_width -pitch $mesh_pitch \
        -offset [expr {$phase - $margin_y}] -extend_to_boundary
      add_pdn_stripe -grid core -layer M9 -nets $net -width $mesh_width -pitch $mesh_pitch \
        -offset [expr {$phase - $margin_x}] -extend_to_boundary
    }
  }
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # The staging register files feed through their M4 bars, which straps of their own cross every
  # 2.16 um, as in the writer. Crossed by the core straps alone, they dropped 44 mV (6.3%) at the bumps'
  # feed in the top's first whole sign-off run.
  add_pdn_stripe -grid sram -layer M5 -width 0.312 -spacing 0.228 -pitch 2.16 -offset 0.4
  add_pdn_connect -grid sram -layers {M5 M6}

  # The partitions' M6 straps are their supply pins.
  define_pdn_grid -name partitions -macro -cells {mask_slice fragment_writer} -voltage_domains CORE -halo {0 0 0 0}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# Scan
set scan_chain_count 8

# Placement
# The top's regions are placed at a lower density than the partitions, so that hold and clock buffers
# find room next to their registers. At 0.60 hold repair after global route found the rows full for
# 431 of its fixes.
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.45

# Wire values for estimates, fitted to the extraction of the release 1.2 top (runs/correlation_1_3.rst)
# Resistance in kohm/um and capacitance in fF/um. The platform prices M2 and M3 at 46 and 36 ohm/um against
# 30 and 31 extracted, and every signal wire at 32 ohm/um. Placement estimates take signal wires as the
# plan's long nets run, three quarters on M4 and M6 or on M5 and M7 and a quarter on M2 or M3. Priced at
# what those nets read per routed um (22.7 ohm/um, 0.196 fF/um), the short nets of the west strip read
# too slow, and setup repair behind the tree put 1,006 buffers on them.
set fitted_layer_rc {
  M2 0.02970 0.1908  M3 0.03128 0.1485  M4 0.01803 0.1916
  M5 0.01899 0.1754  M6 0.01188 0.1935  M7 0.01250 0.1482
}
set fitted_signal_rc {-h_resistance 0.01864 -h_capacitance 0.1921 -v_resistance 0.01963 -v_capacitance 0.1585}

# Planned repeaters (the Bidarka-ROP plan, Repeater plan), spacing in um by net group
# The L2 and dispatch groups, whose paths are the top's worst, take the delay optimum of the plan's cell.
# The others take its reach at the routed repair's slew aim of 224 ps (scripts/repeater_spacing.py). Scan nets get none here, because the chains
# are ordered again behind the clock tree. The bus needs none, and the local groups get fanout trees
# from the repair.
set plan_repeater_cell BUFx5_ASAP7_75t_R
set plan_repeater_spacing {
  l2_north 155 l2_south 150
  dispatch 150
  results_west 180 results_east 180 results_other 180 color_station 180 color_other 180
  partition_control 180 other 180
}
set plan_repeater_max_loads 16
set plan_repeater_keepouts {u_bus_south.out_* u_bus_north.out_* u_color_staging.station_*}
# Repeaters keep off the station rows and two rows on each side, which stay for the stations' hold cells.
# Chains are found over 4 um gcells, which leave the channels between the blocks' halos two free cells wide.
set plan_repeater_station_rows 2
set plan_repeater_gcell 4.0
# A partition's port buffer (BUFx2_R) drives the first repeater within 40 um. A weak flop, inverter or
# buffer of the top that drives a net of 50 um or more is resized, except in the local groups. Those
# drivers took 1,700 of the 2,160 slew buffers that repair put behind the repeaters (scratch run of this
# stage), 528 of them behind the south bus station's flops, which drive 113 um of M7 to the spine.
set plan_repeater_block_reach 40
set plan_resize_reach 50
set plan_unsized_groups {west_local link_local scan}
set plan_driver_sizes {SDFH 4 INV 4 BUF 4}

# Repair against crosstalk
# Crosstalk buffering of nets into and over hardened blocks is turned off, because sign-off has no
# crosstalk terms. At global route it put 11,000 to 12,000 buffers against the slices' pins, where the
# rows reached 95% (scratch runs of the 500 x 250 um outline).
set crosstalk_repair 0

# Clock tree and repair (ps)
# Clock targets on purpose
# The south bus station is clocked 22 ps ahead, because its read-return inputs have a minimum input delay
# of zero and took four or more hold buffers a bit at the mean arrival. The writer's pin is clocked 30 ps
# later, because its port registers came 51 ps ahead of the top's registers in the first flat timing
# against a 30 ps bound. At 45 ps the hold padding on rop_ready left it 1.0 ps of setup at SS.
set clock_pin_offsets {u_bus_south*/CLK -22 u_writer/clk 30}
# The slew aim at the slow corner keeps register clock pins under 60 ps at the typical one. The hold
# margin leaves room for flat timing, which reads hold inside a partition a few ps worse than alone.
set clock_max_skew 30
set clock_max_slew 70
set setup_margin 10
set hold_margin 8
# The routed repair pads to 5 ps on sign-off's extraction. Sign-off's timer read hold up to 3.7 ps below
# the layout tool's on the same extraction: 0.9 ps from the budgets' reference register and 2.6 ps from an
# AO32x1 arc at an input port, and 2.8 ps from the staging files' clock buffer, where a margin of 3 ps left
# a write-data pin at +0.46 ps (runs/correlation_1_4.rst).
set eco_hold_margin 5
# The routed repair keeps 92 ps of setup, because release 1.3 signed off with +86.8 ps at SS and the top
# keeps that within 5 ps. The stages before it keep 10 ps, and the register block's 32-bit counters,
# whose first bit is clocked 68 ps after the last, then came out at +77.1 ps.
set eco_setup_margin 92
# Global route's estimate read hold at the top's input port registers worse than extraction did, and
# its repair at the 8 ps margin left some with 76 ps of hold and 27 ps of setup after routing. At
# global route only what misses hold is padded, and the routed repair does the rest.
set route_hold_margin 0
# The fractional hold cells are freed for the top's hold repair, because each pads a port bit in one
# cell where the barred set took four or more buffers (4,340 in the south trunk at commit 5136b7d, runs/top_trunks.rst).
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# Repair keeps off the render-output outputs, because with no rows in the east strip hold repair once
# buffered 257 of them west of the writer and their wires crossed it (2,074 gcell edges short at global
# route). Their hold at FF was 4.3 ps or more without it. The input rop_ready keeps its repair, because
# without it hold at FF missed by 3.8 ps in sign-off.
set kept_port_nets {rop_valid rop_addr* rop_kind* rop_tag* rop_pix* rop_data*}
set eco_repad_ports {rop_ready l2_rx_* rrb_in_* quad_*}
# The same ports get no hold cells before the routed repair. Padded on estimates behind the tree, the L2
# inputs took up to 50 ps more than they needed, and setup repair at global route then put 499 buffers
# on and around their paths without mending them.
set route_padded_ports $eco_repad_ports
# The staging register files' write inputs are padded once, in the routed repair. Padded behind the tree
# and again after routing, they took 253 hold cells in release 1.3 where 1.2 had 238 (the design review,
# P7).
set route_padded_pins {u_color_staging.u_staging*.u_ram/wdata_in*}
# Global route's slew repair is left out at the top. Its estimate read the planned chains' slews at a
# median of 250 ps where the extraction read 157 ps, and with its 20% margin it buffered 357 to 549
# chains that met the limit. The routed repair mends what the extraction shows.
set route_design_repair 0
# Setup repair behind the tree only resizes. The scan hops that the reorder lengthens miss there (-231 ps
# at SS), and sizing alone met them (+35.7 ps), but the repair then buffered the whole design for slack
# it already had and put 551 buffers on chains with 300 ps or more to spare.
set tree_setup_repair_args {-sequence {size vt_swap swap}}

# The staging gate drives its four register files itself, as its strongest cell. The tree's own leaf
# buffers for them found room only west of the writer, 75 um away, with 507 ps of slew.
set macro_gate_cell ICGx8DC_ASAP7_75t_R

# Spare groups: three in the register block, three at the link's transmit side and one at its receive
# side in the L2 corner, two in the west strip's input queue, then one per 60 um bin of registers
set spare_units {u_control_registers.* 3 u_l2_link.u_transmit.* 3 u_l2_link.u_receive.* 1 u_input_queue.* 2}
set spare_pitch 60.0
set spare_reach 50.0
