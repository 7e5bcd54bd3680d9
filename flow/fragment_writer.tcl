# Fragment writer settings

# Floorplan
# The height leaves the north-east and south-east corners of the top's east column to the staging
# macros and the L2 link, and the width follows from the area.
set target_utilization 0.52
set macro_halo 2.0
set die_height 140.4

# The output queue stands in two back-to-back columns of three register files, the west column facing
# the packer and the east column facing the output port logic beside the render-output pins.
set west_share 0.75

proc place_level_macros {core_width} {
  global macro_halo west_share
  set queue [lsort -dictionary [lmap inst [find_macros_of fakeregfile_64x64] { $inst getName }]]
  if {[llength $queue] != 6} {
    error "fragment_writer expects 6 output queue macros, found [llength $queue]"
  }
  set width [macro_width fakeregfile_64x64]
  set height [macro_height fakeregfile_64x64]
  set core_height [microns [[[block] getCoreArea] dy]]

  set logic [expr {$core_width - 2 * $width - 4 * $macro_halo}]
  set west_column [expr {$logic * $west_share + $macro_halo}]
  set east_column [expr {$west_column + $width + 2 * $macro_halo}]
  set stack [expr {3 * $height + 4 * $macro_halo}]
  set bottom [expr {($core_height - $stack) / 2}]

  for {set row 0} {$row < 3} {incr row} {
    set y [expr {$bottom + $row * ($height + 2 * $macro_halo)}]
    place_core_macro [lindex $queue $row] $west_column $y R0
    place_core_macro [lindex $queue [expr {$row + 3}]] $east_column $y MY
  }
  return [expr {[microns [[[block] getCoreArea] yMin]] + $core_height / 2}]
}

# Render-output pins on the east edge, the staging read port on the north edge, which faces the staging
# register files in the top's north-east corner, all others on the west edge, the clock at the spine.
# Result ports on the north and south edges, nearer the trunks, crowded the top's corners and doubled the
# top's overflow at global route.
set pin_layers_horizontal {M4 M6}
set clock_pin_layer M4
# West pins keep to about 44 to 96 um up the writer, where the top has east-west room beside it in the
# spine and the slices' open M6 rows. Spread over the whole edge, their wires overflowed 722 gcell edges
# in the top's column channel.
set west_pin_band {44.5 96.0}

proc place_level_pins {clock_y} {
  global pin_layers_horizontal clock_pin_layer west_pin_band
  place_clock_pin clk $clock_pin_layer $clock_y left
  set sides {east {} north {} west {}}
  foreach term [signal_terms] {
    set name [$term getName]
    switch -glob $name {
      rop_* { dict lappend sides east $name }
      color_* { dict lappend sides north $name }
      default { dict lappend sides west $name }
    }
  }
  set_io_pin_constraint -pin_names [dict get $sides east] -region right:*
  set_io_pin_constraint -pin_names [dict get $sides north] -region top:*
  set_io_pin_constraint -pin_names [dict get $sides west] -region left:[join $west_pin_band -]
  place_pins -hor_layers $pin_layers_horizontal -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}

proc level_core_box {cell_area} {
  global die_height
  partition_core_box $cell_area [expr {$die_height - 2 * 0.54}]
}

# Power grid
# The rails are thin enough that a row end fed from one side dropped 3.9 mV at a 5.4 um M5 pitch, over
# the writer's 3.5 mV share, so the M5 straps stand closer.
set m5_strap_pitch 3.24
set m6_strap_pitch 5.4
set supply_pin_layers {M6}

# Straps of 0.312 um cross each register file's 8 um M4 bars every 2.16 um, because the bars dropped
# 7.4 mV at the macros with only the core straps. The wide straps take more cuts a crossing than 0.12 um
# ones, which left 4.06 mV (0.58%) in sign-off's drop check. They cover 29% of M5 over the macros.
proc level_power_grid {} {
  add_pdn_stripe -grid sram -layer M5 -width 0.312 -spacing 0.228 -pitch 2.16 -offset 0.4
  add_pdn_connect -grid sram -layers {M5 M6}
}

# Scan
set scan_chain_count 9
# The scan inputs' minimum input delay in the shift constraints, from which a chain's first hop counts
set scan_in_minimum 60

# Placement
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.62

# Clock tree and repair (ps)
# The slew aim at the slow corner keeps register clock pins under 60 ps at the typical one.
set clock_max_skew 30
set clock_max_slew 70
# Setup repair keeps 120 ps, because release 1.3 signed off with 120.5 ps of setup slack at SS and keeps
# it within 5 ps. 1.3 aimed at 100 ps, and its routed repair rebuffered rop_ready's read-address paths to
# 120 ps. The routed repair on sign-off's extraction only resized them, to 114.1 ps at an aim of 120. The
# scan hops of the ordered chains load some flops' outputs with longer wires than a chain by place did,
# which took the status outputs' paths to 67 ps at a margin of 10 ps.
set setup_margin 120

# Hold repair
# Flat timing reads hold inside a partition 4 to 6 ps worse than the partition alone, so every repair
# keeps 6 ps. The repair on the routed, extracted layout mends the paths that routing takes below it.
set hold_margin 6
set eco_hold_margin 6
# The result and slot inputs are padded again on the routed wires, as at the top
set eco_repad_ports {res_* slot_*}
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Spare groups: two beside retire and two beside the output port's registers, then one per 30 um bin of
# registers. The output queue's own centroid lies in front of its register files' read address pins,
# where two groups took the sites of the read path's buffers and cost it 40 ps.
set spare_units {u_retire.* 2 u_output_queue.rop_* 2}
set spare_pitch 30.0
set spare_reach 30.0
