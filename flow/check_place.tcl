# Checks of the placed design

source [file join [file dirname [info script]] common.tcl]

open_stage $db_dir/5_place.odb

set failures {}

# Every endpoint timed, every register clocked
check_setup -verbose > $report_dir/check_setup.rpt
set file [open $report_dir/check_setup.rpt]
foreach line [split [read $file] \n] {
  if {[regexp {There (is|are) ([0-9]+) (unconstrained endpoints?|unclocked register|register/latch pins? with no clock)} $line -> verb count what]} {
    lappend failures "$count $what"
  }
}
close $file

# Macros inside the core, on the grid, apart and upright
set grid [dbu 0.001]
set core [[block] getCoreArea]
set boxes {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {$x0 % $grid || $y0 % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend failures "macro $name is turned ([$inst getOrient])"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  foreach {other ox0 oy0 ox1 oy1} $boxes {
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      lappend failures "macro $name overlaps $other"
    }
  }
  lappend boxes $name $x0 $y0 $x1 $y1
}

# Standard cells legal
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# Every supply pin on its net, and each net one connected grid
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "check-place $level: [llength $failures] failures"
}
puts "check-place $level: endpoints constrained, macros legal, supplies connected"
