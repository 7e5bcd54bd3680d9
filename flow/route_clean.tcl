# Routing rule violations left on the routed layout, cleared by routing their nets again from scratch
#
# The router can leave a marker that its own passes do not clear: the top of release 1.1's first
# release run kept one V6 cut spacing on one signal net through ten passes of detailed route and both
# ECO stages, and sign-off's routing and DRC checks failed on it. This stage takes the wires off every
# net that a marker names, routes those nets again, and repeats up to three rounds. A marker that
# stays is left for sign-off to count, as after the router's own passes.

source [file join [file dirname [info script]] common.tcl]

set from $::env(CLEAN_FROM)
set to $::env(CLEAN_TO)
open_tree_stage $db_dir/$from.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# Cut markers of a report, as {layer x0 y0 x1 y1} in um
proc cut_markers {report} {
  set markers {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (V[0-9]+)} $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $layer $x0 $y0 $x1 $y1]
    }
  }
  close $file
  return $markers
}

# Signal nets named by the markers of a report of the router's checker
proc marked_nets {report} {
  set nets {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          set net [[block] findNet $name]
          if {$net eq "NULL"} {
            error "route_clean: $report names net $name, which the layout does not hold"
          }
          if {![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
            lappend nets $net
          }
        }
      }
    }
  }
  close $file
  return $nets
}

set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
  set report $report_dir/7_5_clean_drc_$round.rpt
  set count [required_hook drc_count $report]
  puts "route clean: round $round, $count violations"
  if {$count == 0} {
    break
  }
  set nets [marked_nets $report]
  if {![llength $nets]} {
    puts "route clean: the markers name no signal net, so routing again cannot move them"
    break
  }
  puts "route clean: routing [llength $nets] nets again: [join [lmap net $nets { $net getName }] {, }]"
  # From the second round, a cut that the router put back at the same place is kept out of a box around
  # its marker while the net is routed again. On the 1.4 top one net kept two V6 cuts of its own too close
  # through three rounds of routing it again.
  set blocked {}
  if {$round > 1} {
    foreach marker [cut_markers $report] {
      lassign $marker name x0 y0 x1 y1
      set layer [[[ord::get_db] getTech] findLayer $name]
      lappend blocked [odb::dbObstruction_create [block] $layer \
        [dbu [expr {$x0 - 0.1}]] [dbu [expr {$y0 - 0.1}]] [dbu [expr {$x1 + 0.1}]] [dbu [expr {$y1 + 0.1}]]]
    }
    puts "route clean: [llength $blocked] cut markers kept clear"
  }
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/7_5_clean_route_$round.rpt -verbose 1
  foreach obstruction $blocked {
    odb::dbObstruction_destroy $obstruction
  }
}
if {$round > $rounds} {
  set count [required_hook drc_count $report_dir/7_5_clean_drc_final.rpt]
  puts "route clean: $count violations after $rounds rounds"
}

write_stage $to
