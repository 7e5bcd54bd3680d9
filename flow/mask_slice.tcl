# Mask slice settings

# Floorplan
# The height is fixed by the slice's mask macros and the rows along its trunk edge, the width by the area.
set target_utilization 0.52
set macro_halo 2.0
set die_height 95.04
set band_shares {west 0.3 middle 0.4 east 0.3}

# Data pins face the slice's trunk. The clock and the low-rate pins (retire, control, status, scan and reset)
# face the spine, so that the edge trunks carry 29 wires fewer for each slice.
# Pins keep to M5 alone, because the mirrored copies can stay on the top's tracks of one layer only.
set pin_layers_vertical {M5}
set clock_pin_layer M5
set spine_pin_patterns {ret_* cfg_* stat_* scan_* rst_n}

# Power grid
# M5 straps stand closer than the M6 ones, because the drop lies in the rails and M5 between the M6
# supply pins, and M6 is the slice's and the top's only horizontal layer over the macros.
set m5_strap_pitch 4.32
set m6_strap_pitch 5.4

# Scan
set scan_chain_count 6
# The scan inputs' minimum input delay in the shift constraints, from which a chain's first hop counts
set scan_in_minimum 25

# Mask macros stand in two back-to-back pairs with their pin edges towards the logic bands.
# Banks 0 (MY, at the west edge) and 1 (R0) face the west band, banks 2 (MY) and 3 (R0, at the east edge) the east band.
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

  # The clock pin and the low-rate pins share the spine edge of the middle band, beside the tag macro
  set core_x [microns [[[block] getCoreArea] xMin]]
  set band_left [expr {$core_x + $x1 + 2 * $bank_width + 4 * $macro_halo}]
  set band_right [expr {$core_x + $x2 - $macro_halo}]
  return [list $band_left $band_right]
}

proc place_level_pins {band} {
  global pin_layers_vertical clock_pin_layer spine_pin_patterns
  lassign $band band_left band_right
  place_clock_pin clk $clock_pin_layer [expr {($band_left + $band_right) / 2}] bottom

  set spine {}
  set trunk {}
  foreach term [signal_terms] {
    set name [$term getName]
    set low_rate 0
    foreach pattern $spine_pin_patterns {
      if {[string match $pattern $name]} {
        set low_rate 1
      }
    }
    if {$low_rate} {
      lappend spine $name
    } else {
      lappend trunk $name
    }
  }
  set_io_pin_constraint -pin_names $spine -region bottom:[format %.2f-%.2f $band_left $band_right]
  set_io_pin_constraint -pin_names $trunk -region top:*
  place_pins -hor_layers M4 -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks
}

proc level_core_box {cell_area} {
  global die_height
  partition_core_box $cell_area [expr {$die_height - 2 * 0.54}]
}

set supply_pin_layers {M6}

proc level_power_grid {} {
}

# Routing
# Over the slices the top has no horizontal layer but M6. The slice's signals keep to M2-M5 and to an M6
# band across its middle, which the wires over the macro walls need, and leave the M6 rows along both
# long edges, between its straps, to the top.
set top_rows {{0.0 20.0} {75.0 95.04}}

# Placement
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.62

# Clock tree and repair (ps)
# The tree's own slew estimate at SS ran about 6 ps under sign-off's figure at TT on the routed slice
# (63.6 against 64.7 at an aim of 70), so the aim sits 10 ps under sign-off's 60 ps.
set clock_max_skew 30
set clock_max_slew 50
set setup_margin 10
# The routed repair keeps 45 ps of setup, because the slice signed off with 37.8 ps at SS and keeps it
# within 5 ps. The status outputs' paths came out at 32.9 ps with 10 ps. Kept before routing, 45 ps
# moved 262 flops to LVT and 85 to SLVT, and the workload's power rose 0.14% over release 1.0.
set eco_setup_margin 45

# Hold repair
# Flat timing reads hold inside a partition 4 to 6 ps worse than the partition alone, so every repair
# keeps 6 ps. That is less than the 7 ps by which routed hold once came out under the margin set
# before routing, because each ps of margin padded about 200 scan hops of the slice. The repair on the
# routed, extracted layout mends the paths that routing takes below it.
set hold_margin 6
set eco_hold_margin 6
# The fractional hold cells take the place of the four or five buffers that each mask macro input needs.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Spare groups: two beside each of issue, steer and scoreboard, then one per 25 um bin of registers
set spare_units {u_issue.* 2 u_steer.* 2 u_scoreboard.* 2}
set spare_pitch 25.0
set spare_reach 25.0
