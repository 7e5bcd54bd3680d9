# Crowded places of a routed or placed layout, for the congestion map
# usage: LEVEL=... DB=file.odb OUT=prefix, run in the layout tool after the flow's common.tcl

source [file join [file dirname [info script]] .. flow common.tcl]
open_tree_stage $::env(DB)
set_routing_layers -signal $signal_layers -clock $clock_layers

set report $::env(OUT).rpt
required_hook routability $report

# Crowded places: x0 y0 x1 y1 and the markers that the router's first pass would leave there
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
