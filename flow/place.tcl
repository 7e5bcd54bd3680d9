# Placement: global placement, scan stitching, repair and legalization

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan_stitch.tcl

open_stage $db_dir/4_scan.odb
hook repair_settings

# Placement regions, where a level has them; they follow the scan swap, which makes the flops anew
if {[info procs place_level_regions] ne ""} {
  place_level_regions
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# First placement, by timing
# The placer's own repair passes come at a rough placement and buffer long top-level nets far more than
# the repair after placement does, so the placer only weights nets by timing here.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

# Chains follow the first placement
set chains [stitch_scan_chains $scan_chain_count 1500]
set report [open $report_dir/scan_chains.rpt w]
puts $report "chain domain flops scan_in scan_out first last"
foreach chain $chains {
  puts $report $chain
}
close $report

global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density -incremental

# Standard cells that a level fixed for global placement are legalized with the rest, which moves them
# off the tap cells by a site or two.
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# Repair: slew, capacitance and fanout first (this builds the scan_en tree), then setup
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

write_stage 5_place
write_def $db_dir/5_place.def
write_verilog -remove_cells {TAPCELL*} $db_dir/5_place.v

# Reports
estimate_parasitics -placement
source $flow_dir/report_place.tcl
