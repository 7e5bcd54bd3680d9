# Floorplan stage

source [file join [file dirname [info script]] common.tcl]

read_layout_views
read_timing_views
read_verilog $build_dir/synth/$level.v
link_design $level
read_constraints

# Outline from the netlist's area
set cell_area [netlist_cell_area]
set core_box [level_core_box $cell_area]
set die_box [list 0 0 [expr {[lindex $core_box 2] + [lindex $core_box 0]}] [expr {[lindex $core_box 3] + [lindex $core_box 1]}]]
initialize_floorplan -die_area $die_box -core_area $core_box -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set core [[block] getCoreArea]
set pin_anchor [place_level_macros [microns [$core dx]]]

# Taps within 25 um, and rows cut 2 um around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $macro_halo -halo_width_y $macro_halo

place_level_pins $pin_anchor

puts [format "floorplan: cells %.1f um2, macros with halos %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area [macro_keepout_area $macro_halo] [microns [$core dx]] [microns [$core dy]] \
  [expr {100.0 * $cell_area / ([microns [$core dx]] * [microns [$core dy]] - [macro_keepout_area $macro_halo])}]]

write_stage 2_floorplan
