# Crowded places of a routed or placed layout, for the congestion map
# usage: LEVEL=... DB=file.odb OUT=prefix, run in the layout tool after the flow's common.tcl

source [file join [file dirname [info script]] .. flow common.tcl]
open_tree_stage $::env(DB)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Routing demand of the global routes, as guides against tracks in 4 um bins, summed over the layers
set bin [dbu 4.0]
set usage {}
set pitches {M2 0.036 M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set guides 0
foreach net [[block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {![dict exists $pitches $layer]} continue
    set box [$guide getBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= ([$box xMax] - 1) / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= ([$box yMax] - 1) / $bin} {incr y} {
        dict incr usage "$x,$y"
      }
    }
    incr guides
  }
}
if {$guides == 0} {
  error "congestion: $::env(DB) has no global routes"
}
set tracks 0.0
foreach {layer pitch} $pitches {
  set tracks [expr {$tracks + 4.0 / $pitch}]
}
set out [open $::env(OUT)_demand.csv w]
puts $out "x0,y0,x1,y1,value"
dict for {key wires} $usage {
  lassign [split $key ,] x y
  puts $out "[expr {$x * 4.0}],[expr {$y * 4.0}],[expr {$x * 4.0 + 4.0}],[expr {$y * 4.0 + 4.0}],[format %.3f [expr {$wires / $tracks}]]"
}
close $out
puts "congestion: $guides guides in [dict size $usage] bins written to $::env(OUT)_demand.csv"

set report $::env(OUT).rpt
required_hook routability $report

# Crowded places, with the markers that the router's first pass would leave there
set out [open $::env(OUT).csv w]
puts $out "x0,y0,x1,y1,value"
set places 0
set handle [open $report]
set text [read $handle]
close $handle
foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
  if {![regexp {([0-9]+) violations} $entry -> count]} continue
  if {![regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $entry -> x0 y0 x1 y1]} {
    error "congestion: a crowded place without a box in $report"
  }
  puts $out "$x0,$y0,$x1,$y1,$count"
  incr places
}
close $out

# Outlines of the blocks and the die
set out [open $::env(OUT)_outlines.csv w]
puts $out "x0,y0,x1,y1,name"
set die [[block] getDieArea]
puts $out "[microns [$die xMin]],[microns [$die yMin]],[microns [$die xMax]],[microns [$die yMax]],die"
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "[microns [$box xMin]],[microns [$box yMin]],[microns [$box xMax]],[microns [$box yMax]],[$inst getName]"
  }
}
close $out
puts "congestion: $places crowded places written to $::env(OUT).csv"
