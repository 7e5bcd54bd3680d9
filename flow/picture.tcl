# Placement picture from the DEF, drawn by OpenROAD

source [file join [file dirname [info script]] platform.tcl]

set level $::env(LEVEL)
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
foreach name $::env(PARTITIONS) {
  read_lef $build_root/$name/views/$name.lef
}
read_def $build_root/$level/db/$::env(PICTURE_STAGE).def

# Cells and macros only, with a scale bar. The top needs more pixels for its cells to show.
set width [expr {[llength $::env(PARTITIONS)] ? 3600 : 1600}]
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
set picture $build_root/$level/reports/$::env(PICTURE_STAGE).png
if {[info exists ::env(PICTURE_OUT)]} {
  set picture $::env(PICTURE_OUT)
}
set hidden {}
foreach control {Layers/* Nets/Power Nets/Ground Nets/Signal Nets/Clock Tracks/* Misc/Instances/*} {
  lappend hidden -display_option [list $control false]
}
save_image -width $width {*}$hidden -display_option [list "Misc/Scale bar" true] $picture
