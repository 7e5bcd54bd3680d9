# Partition abstracts for the top, one Liberty corner per session

source [file join [file dirname [info script]] common.tcl]

set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# From the final layout with its extracted wires, or from the placement while the partition is not yet routed
set view_stage $::env(VIEW_STAGE)
if {$view_stage eq "8_final"} {
  set ::clock_tree_built 1
}
read_timing_views $corner
read_db $db_dir/$view_stage.odb

# The port drivers of the SDC would count into every arc of the model, so the views are timed without them.
set source [open $::env(SDC)]
set lines [split [read $source] \n]
close $source
set copy [open $view_dir/$level.views.sdc w]
foreach line $lines {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $copy $line
  }
}
close $copy
read_sdc $view_dir/$level.views.sdc
source $platform_dir/setRC.tcl
if {$view_stage eq "8_final"} {
  read_spef $build_dir/final/$level.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner $view_dir/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  open_top_rows $view_dir/$level.lef
}
