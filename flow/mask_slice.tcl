# Mask slice: outline, macros, pins, grid and scan

# Floorplan
# The height is fixed by the top's stack (three 12 um channels and two slice rows in 226 um), the width by the area.
set target_utilization 0.52
set macro_halo 2.0
set die_height 95.04
set band_shares {west 0.3 middle 0.4 east 0.3}

# Signal pins face the slice's trunk, and the clock pin faces the spine.
# Pins keep to M5 alone, because the mirrored copies can stay on the top's tracks of one layer only.
set pin_layers_vertical {M5}
set clock_pin_layer M5

# Power grid
set strap_pitch 5.4

# Scan
set scan_chain_count 6

# Mask macros stand in two back-to-back pairs with their pin edges towards the logic bands.
# West band: bank 0 (MY, at the west edge) and bank 1 (R0). East band: bank 2 (MY) and bank 3 (R0, at the east edge).
# The tag macro stands in the middle band, its back against bank 1, with the front end of the pipeline around it.
proc place_level_macros {core_width} {
  global macro_halo band_shares
  set banks [lsort -dictionary [lmap inst [find_macros_of fakeram_256x128] { $inst getName }]]
  set tags [lmap inst [find_macros_of fakeram7_128x64] { $inst getName }]
  if {[llength $banks] != 4 || [llength $tags] != 1} {
    error "mask_slice expects 4 mask macros and 1 tag macro, found [llength $banks] and [llength $tags]"
  }
  set bank_width [macro_width fakeram_256x128]

  # Logic bands share the area that the macros leave, and the middle band also holds the tag macro
  set core_height [microns [[[block] getCoreArea] dy]]
  set tag_width [expr {[macro_width fakeram7_128x64] + 2 * $macro_halo}]
  set tag_share [expr {$tag_width * ([macro_height fakeram7_128x64] + 2 * $macro_halo) / $core_height}]
  set logic [expr {$core_width - 4 * $bank_width - 8 * $macro_halo - $tag_share}]
  set west_band [expr {$logic * [dict get $band_shares west]}]
  set middle_band [expr {$logic * [dict get $band_shares middle] + $tag_share}]
  if {$middle_band < $tag_width + 5.0} {
    error "mask_slice: middle band of [format %.1f $middle_band] um leaves no room beside the tag macro"
  }

  set x1 [expr {$bank_width + 2 * $macro_halo + $west_band}]
  set x2 [expr {$x1 + $bank_width + 2 * $macro_halo + $middle_band}]
  set x3 [expr {$core_width - $bank_width}]

  place_core_macro [lindex $banks 0] 0 0 MY
  place_core_macro [lindex $banks 1] $x1 0 R0
  place_core_macro [lindex $banks 2] $x2 0 MY
  place_core_macro [lindex $banks 3] $x3 0 R0
  place_core_macro [lindex $tags 0] [expr {$x1 + $bank_width + 2 * $macro_halo}] 0 MY

  # The clock pin sits in the middle band beside the tag macro
  set tag_right [expr {$x1 + 2 * $bank_width + 4 * $macro_halo}]
  return [expr {($tag_right + $x2 - $macro_halo) / 2}]
}

proc place_level_pins {clock_x} {
  global pin_layers_vertical clock_pin_layer
  place_clock_pin clk $clock_pin_layer $clock_x bottom
  set signals [lmap term [signal_terms] { $term getName }]
  set_io_pin_constraint -pin_names $signals -region top:*
  place_pins -hor_layers M4 -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks
}

proc level_core_box {cell_area} {
  global die_height
  partition_core_box $cell_area [expr {$die_height - 2 * 0.54}]
}

set supply_pin_layers {M6}

proc level_power_grid {} {
}

# Placement
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.62
