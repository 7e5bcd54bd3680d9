# Extraction of a final layout by OpenROAD's extractor, from its DEF
# The layout tool's own extractor reads 6% more capacitance on the top, 13% more on a median net, and
# less on the wide clock trunks, and the flow closed against paths that sign-off does not see
# (runs/correlation_1_3.rst). Sign-off extracts with this tool, these rules and these via values.

set level $::env(LEVEL)
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
source [file join [file dirname [info script]] platform.tcl]

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
foreach name $::env(PARTITIONS) {
  read_lef [file normalize $build_root/$name/views/$name.lef]
}
read_def $::env(EXTRACT_DEF)

# Via resistances in ohms, the platform's estimate values, which the rules file leaves to the LEF
foreach {layer ohms} $cut_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
