# Top level: outline, partitions, staging macros, pins, grid and scan

set partition_names {mask_slice fragment_writer}

# Floorplan
# Two rows of slices between a north trunk, the spine and a south trunk, each channel 12 um, with the
# west strip for input, hash and registers and the east column for the writer, the staging macros and the
# L2 link. The width is a whole number of 50 um bump pitches, and what is left over goes to the east column.
# Channels are a whole number of rows under 12 um, so that the row grid keeps them under 12 um.
set channel 11.88
set bump_pitch 50.0
set west_strip_least 25.0
set east_margin 4.0
set macro_halo 2.0
set core_margin {0.432 0.54}

proc partition_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

proc level_core_box {cell_area} {
  global channel bump_pitch west_strip_least east_margin macro_halo core_margin
  lassign [partition_size mask_slice] slice_width slice_height
  lassign [partition_size fragment_writer] writer_width writer_height
  set least [expr {$west_strip_least + 2 * $slice_width + 2 * $channel + $writer_width + $east_margin}]
  set width [expr {ceil($least / $bump_pitch) * $bump_pitch}]
  set height [expr {3 * $channel + 2 * $slice_height}]
  lassign $core_margin margin_x margin_y
  list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]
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
  set writer_x [expr {$die_width - $east_margin - $writer_width}]
  set east_column $writer_x
  set west_strip [expr {$east_column - 2 * $slice_width - 2 * $channel}]
  set columns [list $west_strip [expr {$west_strip + $slice_width + $channel}]]
  set rows [list [expr {$die_height - $channel - $slice_height}] $channel]
  foreach {name orientation} $slice_orientations {
    set index [string index $name end]
    set x [lindex $columns [expr {$index % 2}]]
    set y [lindex $rows [expr {$index / 2}]]
    place_block $name $x $y $orientation
  }

  # Writer at the east edge, its clock pin on the spine
  set writer_y [expr {($die_height - $writer_height) / 2}]
  place_block u_writer $writer_x $writer_y R0

  # Staging macros in the north-east corner, two back-to-back pairs with their pin edges to the logic
  set staging [lsort -dictionary [lmap inst [find_macros_of fakeregfile_64x64] { $inst getName }]]
  if {[llength $staging] != 4} {
    error "rop_backend expects 4 staging macros, found [llength $staging]"
  }
  set width [macro_width fakeregfile_64x64]
  set height [macro_height fakeregfile_64x64]
  set corner_width [expr {$die_width - $east_column}]
  set pair [expr {2 * $width + 2 * $macro_halo}]
  set gap [expr {($corner_width - 2 * $pair) / 3}]
  set y [expr {$die_height - $channel - $height}]
  set core [[block] getCoreArea]
  for {set index 0} {$index < 2} {incr index} {
    set x [expr {$east_column + $gap + $index * ($pair + $gap)}]
    place_core_macro [lindex $staging [expr {2 * $index}]] [expr {$x - [microns [$core xMin]]}] [expr {$y - [microns [$core yMin]]}] R0
    place_core_macro [lindex $staging [expr {2 * $index + 1}]] [expr {$x + $width + 2 * $macro_halo - [microns [$core xMin]]}] [expr {$y - [microns [$core yMin]]}] MY
  }
  return [list $die_height $columns $slice_width $writer_y $writer_height]
}

# Pins by interface: quad, retire, register port, clocks, resets and scan west; render output and L2 east;
# the read-return bus south in and north out, over the inner halves of the slices
proc place_level_pins {anchor} {
  lassign $anchor die_height columns slice_width writer_y writer_height
  place_clock_pin clk M4 [expr {$die_height / 2}] left
  place_clock_pin reg_clk M4 [expr {$die_height / 2 - 20.0}] left

  set bus_from [expr {[lindex $columns 0] + $slice_width / 2}]
  set bus_to [expr {[lindex $columns 1] + $slice_width / 2}]
  set groups {west {} rop {} l2 {} bus_in {} bus_out {}}
  foreach term [signal_terms] {
    set name [$term getName]
    switch -glob $name {
      rop_* { dict lappend groups rop $name }
      l2_* { dict lappend groups l2 $name }
      rrb_in_* { dict lappend groups bus_in $name }
      rrb_out_* { dict lappend groups bus_out $name }
      default { dict lappend groups west $name }
    }
  }
  set_io_pin_constraint -pin_names [dict get $groups west] -region left:*
  set_io_pin_constraint -pin_names [dict get $groups rop] -region right:[format %.2f-%.2f $writer_y [expr {$writer_y + $writer_height}]]
  set_io_pin_constraint -pin_names [dict get $groups l2] -region right:[format %.2f-%.2f 0 $writer_y]
  set_io_pin_constraint -pin_names [dict get $groups bus_in] -region bottom:[format %.2f-%.2f $bus_from $bus_to]
  set_io_pin_constraint -pin_names [dict get $groups bus_out] -region top:[format %.2f-%.2f $bus_from $bus_to]
  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
}

# Power grid
# Rails and M5 and M6 straps in the top's rows, M7 straps over everything to reach the partitions' M6
# pins, and an M8 and M9 mesh with each rail on its own 50 um bump grid, the two 25 um apart.
set strap_pitch 5.4
set supply_pin_layers {M9}

proc level_power_grid {} {
  global bump_pitch
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0 -extend_to_boundary
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$bump_pitch / 2 - 1.6}] -pitch $bump_pitch -offset 11.7 -extend_to_boundary
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$bump_pitch / 2 - 1.6}] -pitch $bump_pitch -offset 11.7 -extend_to_boundary
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # The partitions' M6 straps are their supply pins.
  define_pdn_grid -name partitions -macro -cells {mask_slice fragment_writer} -voltage_domains CORE -halo {0 0 0 0}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# Scan
set scan_chain_count 8

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.60
