# Cells of a layout by class and by zone, for the run records
# usage: LEVEL=... DB=file.odb OUT=file.csv, run in the layout tool

proc cell_class {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  switch -glob -- $master {
    TAPCELL* { return tap }
    FILLER* - DECAP* { return fill }
  }
  switch -regexp -- $name {
    {^spare_} { return spare }
    {^plan_repeater} { return planned_repeater }
    {^hold} { return hold_buffer }
    {^(clkbuf|clkload|cts|macro_clock_buffer|clone)} { return clock_tree }
    {^port_(in|out)_buffer} { return port_buffer }
    {_tree_([0-9]+_|repeater_)[0-9]+$} { return tree_buffer }
    {^(load_slew|rebuffer|split|wire|max_cap|max_length|fanout|buffer|gate_clone)} { return repair_buffer }
  }
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} {
    return flop
  }
  return logic
}

# The power report sources this file for the classifier alone
if {[info exists ::cell_class_only]} {
  return
}

read_db $::env(DB)
set block [ord::get_db_block]

proc microns {value} {
  expr {$value / 1000.0}
}

# Zones of the top, from the partitions' boxes: the edge trunks, the spine, the column channel between
# the slice columns, the channel east of the slices, the west strip, and the east column's parts
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict set boxes [$inst getName] [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

proc zone {x y} {
  global boxes
  if {![dict exists $boxes u_slice0]} {
    return core
  }
  foreach {name box} $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return over_$name
    }
  }
  lassign [dict get $boxes u_slice0] west spine_high column_low north
  lassign [dict get $boxes u_slice2] - south - spine_low
  lassign [dict get $boxes u_slice1] column_high - east -
  lassign [dict get $boxes u_writer] writer_west writer_south writer_east writer_north
  if {$x < $west} { return west_strip }
  if {$x < $east} {
    if {$y < $south} { return south_trunk }
    if {$y >= $north} { return north_trunk }
    if {$y >= $spine_low && $y < $spine_high} { return spine }
    if {$x >= $column_low && $x < $column_high} { return column_channel }
    return other
  }
  if {$x < $writer_west} { return east_channel }
  if {$x >= $writer_east} { return east_strip }
  if {$y >= $writer_north} { return staging_corner }
  if {$y < $writer_south} { return link_corner }
  return other
}

set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
  set box [$inst getBBox]
  set key [list [zone [microns [$box xMin]] [microns [$box yMin]]] [cell_class $inst]]
  dict incr counts $key
}

set out [open $::env(OUT) w]
puts $out "zone,class,cells"
foreach key [lsort [dict keys $counts]] {
  puts $out "[join $key ,],[dict get $counts $key]"
}
close $out
puts "cell classes: [dict size $counts] rows written to $::env(OUT)"
