# Picture of a routed level from its final DEF, wires and cells shown

source [file join [file dirname [info script]] .. flow platform.tcl]

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
foreach name $::env(PARTITIONS) {
  read_lef $::env(BUILD_ROOT)/$name/views/$name.lef
}
read_def $::env(DEF)

# Signal and clock wires on every routing layer, the supply grid and tracks left out
set options {}
foreach control {Nets/Power Nets/Ground Tracks/*} {
  lappend options -display_option [list $control false]
}
foreach layer {M8 M9 Pad} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list "Misc/Scale bar" true]
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_OUT)
