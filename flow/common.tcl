# Paths, views and helpers shared by the layout stages

set level $::env(LEVEL)
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set build_dir $build_root/$level
set db_dir $build_dir/db
set report_dir $build_dir/reports
file mkdir $db_dir $report_dir

set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl

# Hardened partitions that a level places as blocks
set partition_names {}
source $flow_dir/$level.tcl

set partition_lefs [lmap name $partition_names { string cat $build_root/$name/views/$name.lef }]

proc partition_libs {corner} {
  global partition_names build_root
  lmap name $partition_names { string cat $build_root/$name/views/${name}_$corner.lib }
}

proc read_timing_views {{corner SS}} {
  global macro_libs
  foreach file [concat [corner_libs $corner] $macro_libs [partition_libs $corner]] {
    read_liberty $file
  }
}

proc read_layout_views {} {
  global tech_lef cell_lefs macro_lefs partition_lefs
  read_lef $tech_lef
  foreach file [concat $cell_lefs $macro_lefs $partition_lefs] {
    read_lef $file
  }
}

# Output budgets as sign-off times them
# Port budgets count from the mean clock arrival at the registers (the constraints' at_mean_arrival,
# which names the register nearest the mean as -reference_pin). Sign-off's timer counts an input's and an
# output's budget from that register's late clock arrival for setup and its early arrival for hold. The
# layout tool's timer does so for inputs, but times an output against the register as a capture clock: its
# early arrival, plus the common-path credit with the launching register, for setup, and its late arrival,
# less that credit, for hold. On the 1.3 top that read l2_tx_data[125] 45.2 ps worse in setup at SS and
# 24.7 ps worse in hold at FF than sign-off (runs/correlation_1_4.rst). In a timer without OpenSTA's inner commands,
# which is the layout tool's, the stages therefore give each output budget as a number against the clock's
# edge: setup against the late arrival at the slow corner of the register nearest the mean there, hold
# against the early arrival at the fast corner of the register nearest the mean there, which are sign-off's
# references at those corners. At the other corners the numbers stand apart from sign-off's (the fast
# corner's setup and the slow corner's hold of outputs read better by the gap in latency), which the
# stages accept because neither binds (release 1.3: output hold at SS +126 ps or more at every level).
namespace eval ::port_budgets {
  variable references {}
  variable log {}
}

proc ::port_budgets::numbers_needed {} {
  expr {[info commands ::sta::set_input_delay_cmd] eq ""}
}

# Early and late arrival of a clock's rising edge at a register clock pin, at a corner
proc ::port_budgets::arrival {clock pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "port budgets: no arrival of $clock at [get_full_name $pin] at $corner"
  }
  list $early $late
}

# {side {pin corner time}} of a clock: the register nearest the mean at the slow corner (setup, late
# arrival) and at the fast one (hold, early arrival), with one corner alone for both
proc ::port_budgets::reference {clock} {
  variable references
  if {[dict exists $references $clock]} {
    return [dict get $references $clock]
  }
  set found [::clock_arrival::sinks $clock]
  if {![dict size $found]} {
    error "port budgets: $clock reaches no register with a built tree"
  }
  set corners [dict keys $found]
  if {[llength $corners] == 1} {
    set sides [list max [lindex $corners 0] min [lindex $corners 0]]
  } elseif {"SS" in $corners && "FF" in $corners} {
    set sides {max SS min FF}
  } else {
    error "port budgets: corners $corners, where SS and FF or one corner were expected"
  }
  set reference {}
  foreach {side corner} $sides {
    set pins [dict get $found $corner]
    set mean [::clock_arrival::mean $pins]
    set ranked [lmap {pin time} $pins { list [expr {abs($time - $mean)}] [get_full_name $pin] $pin }]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name pin
    lassign [::port_budgets::arrival $clock $pin $corner] early late
    set time [expr {$side eq "max" ? $late : $early}]
    dict set reference $side [list $name $corner $time]
    puts [format "port budgets: %s outputs' %s against %s at %s, %s arrival %.2f ps (mean %.2f ps)" $clock \
            [expr {$side eq "max" ? "setup" : "hold"}] $name $corner [expr {$side eq "max" ? "late" : "early"}] $time $mean]
  }
  dict set references $clock $reference
  return $reference
}

# set_output_delay as the constraints give it, with -reference_pin turned into the number above
proc ::port_budgets::set_output_delay {args} {
  set at [lsearch -exact $args -reference_pin]
  if {$at < 0} {
    return [::port_budgets::original_set_output_delay {*}$args]
  }
  set args [lreplace $args $at [expr {$at + 1}]]
  set clock ""
  set sides {}
  set flags {}
  set positional {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -clock { set clock [lindex $args [incr i]] }
      -max - -min { lappend sides [string range $word 1 end] }
      -rise - -fall - -add_delay { lappend flags $word }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          error "port budgets: set_output_delay with $word, which the stages do not turn into a number"
        }
        lappend positional $word
      }
    }
  }
  if {$clock eq "" || [llength $positional] != 2} {
    error "port budgets: unparsed set_output_delay $args"
  }
  lassign $positional delay ports
  if {![llength $sides]} {
    set sides {max min}
  }
  set reference [::port_budgets::reference [get_name [lindex [get_clocks $clock] 0]]]
  foreach side $sides {
    set time [lindex [dict get $reference $side] 2]
    ::port_budgets::original_set_output_delay -clock $clock -$side {*}$flags [expr {$delay - $time}] $ports
  }
}

# read_sdc with the output budgets as numbers where the timer needs them
proc read_sdc_budgets {file} {
  if {![::port_budgets::numbers_needed]} {
    read_sdc $file
    return
  }
  set ::port_budgets::references {}
  rename ::set_output_delay ::port_budgets::original_set_output_delay
  interp alias {} ::set_output_delay {} ::port_budgets::set_output_delay
  set failed [catch {read_sdc $file} message options]
  interp alias {} ::set_output_delay {}
  rename ::port_budgets::original_set_output_delay ::set_output_delay
  if {$failed} {
    return -options $options $message
  }
}

# Constraints, wire values and the cells that repair may use
proc read_constraints {{sdc ""}} {
  global platform_dir dont_use_cells
  set ::constraints_file [expr {$sdc eq "" ? $::env(SDC) : $sdc}]
  read_sdc_budgets $::constraints_file
  source $platform_dir/setRC.tcl
  level_wire_rc
  set_dont_use $dont_use_cells
}

# Wire values of a level that fits them to the extraction, in place of the platform's
proc level_wire_rc {} {
  global fitted_layer_rc fitted_signal_rc
  if {[info exists fitted_layer_rc]} {
    foreach {layer resistance capacitance} $fitted_layer_rc {
      set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
  }
  if {[info exists fitted_signal_rc]} {
    set_wire_rc -signal {*}$fitted_signal_rc
  }
}

# The constraints again, once the wires are estimated, so that the port budgets count from the mean
# arrival on those wires. Read before them, they counted from a reference register that global route's
# estimate then clocked 47 ps after its placement estimate, and hold repair padded 1,483 top outputs.
proc rebase_budgets {} {
  read_sdc_budgets $::constraints_file
}

proc open_stage {db} {
  read_timing_views
  read_db $db
  read_constraints
}

# Slow and fast corners, for hold repair from the clock tree on
proc read_timing_corners {} {
  global macro_libs
  define_corners SS FF
  foreach corner {SS FF} {
    foreach file [concat [corner_libs $corner] $macro_libs [partition_libs $corner]] {
      read_liberty -corner $corner $file
    }
  }
}

# Stage behind the clock tree, at both corners, with port delays from the tree's mean arrival
proc open_tree_stage {db {sdc ""}} {
  set ::clock_tree_built 1
  read_timing_corners
  read_db $db
  read_constraints $sdc
}

# Final stage at one corner alone, as sign-off times it. With both corners loaded, the port budgets'
# reference register is the one nearest the mean at both, which put the top's output budgets 41 ps off
# sign-off's at SS.
# With def, the layout is read from the final DEF, for a timer that cannot read the layout tool's database.
proc open_corner_stage {db corner {def ""}} {
  set ::clock_tree_built 1
  read_timing_views $corner
  if {$def ne ""} {
    read_layout_views
    read_def $def
  } else {
    read_db $db
  }
  read_constraints
}

# Ports and macro pins whose hold only the routed repair pads
# Their hold paths are false while a stage behind the tree repairs, setup repair included, because that
# repairs hold again where the tree has skew on purpose (the top's clock_pin_offsets). At the 1.3 top's
# global route it padded 3,134 port bits there, which the routed repair then took off again.
proc defer_padding {} {
  global route_padded_ports route_padded_pins
  set ports {}
  if {[info exists route_padded_ports]} {
    set ports [get_ports $route_padded_ports]
    set_false_path -hold -from $ports
  }
  set pins {}
  if {[info exists route_padded_pins]} {
    set pins [get_pins $route_padded_pins]
    if {![llength $pins]} {
      error "defer_padding: route_padded_pins match no pin"
    }
    set_false_path -hold -to $pins
  }
  puts "hold of [llength $ports] ports and [llength $pins] macro pins left to the routed repair"
  list $ports $pins
}

proc end_deferral {deferred} {
  lassign $deferred ports pins
  if {[llength $ports]} {
    unset_path_exceptions -hold -from $ports
  }
  if {[llength $pins]} {
    unset_path_exceptions -hold -to $pins
  }
}

# Hold repair within the repair's own cap of buffers, a fifth of the cells. A hold cause that needs
# more stops the stage, rather than being padded. The delay cells that a level frees from the barred set
# serve this repair alone, because the slew repair took them as buffers too.
proc padded_hold {margin} {
  global hold_cells
  if {[info exists hold_cells]} {
    unset_dont_use $hold_cells
  }
  repair_timing -hold -hold_margin $margin {*}[hook hold_repair_args]
  if {[info exists hold_cells]} {
    set_dont_use $hold_cells
  }
  sta::worst_slack -min
}

proc check_hold {slack} {
  if {$slack < 0} {
    error "hold repair left [format %.1f $slack] ps of hold slack"
  }
}

proc repair_hold {margin} {
  set deferred [defer_padding]
  set slack [padded_hold $margin]
  end_deferral $deferred
  check_hold $slack
}

# Setup and then hold behind the tree. Setup repair's own hold pass keeps the stage's hold margin.
proc repair_setup_hold {setup_margin hold_margin args} {
  set deferred [defer_padding]
  repair_timing -setup -setup_margin $setup_margin -hold_margin $hold_margin {*}[hook hold_repair_args] {*}$args
  set slack [padded_hold $hold_margin]
  end_deferral $deferred
  check_hold $slack
}

proc block {} {
  ord::get_db_block
}

proc microns {dbu} {
  expr {double($dbu) / [[block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[block] getDbUnitsPerMicron])}
}

# Scan twin of a plain flop master, or nothing
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
    return SDFHx${drive}_ASAP7_75t_$flavor
  }
  return ""
}

# Register stages of the synchronizer wrapper, which stay plain flops outside the chains
proc is_synchronizer_flop {name} {
  regexp {\.stage[12](\\?\[[0-9]+\\?\])?\$} $name
}

# Clock port that reaches a pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Legalization
# The legalizer keeps a cell that belongs to no region out of every region's box, which moved the top's
# L2 pin buffers and their repair buffers into the east channel. A cell that stands in a region's box and
# belongs to no region therefore joins it first. A level without regions is legalized as it is.
proc legalize {} {
  set regions [[block] getRegions]
  if {[llength $regions]} {
    set boxes {}
    foreach region $regions {
      foreach box [$region getBoundaries] {
        lappend boxes [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set joined 0
    foreach inst [[block] getInsts] {
      if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} continue
      if {[$inst getPlacementStatus] ni {PLACED SUGGESTED}} continue
      set bbox [$inst getBBox]
      set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
      set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
      foreach entry $boxes {
        lassign $entry region x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          $region addInst $inst
          incr joined
          break
        }
      }
    }
    puts "legalize: $joined cells joined the region that they stand in"
  }
  detailed_placement
}

proc write_stage {name} {
  global db_dir
  write_db $db_dir/$name.odb
}

# Floorplan helpers

proc find_macros_of {master_name} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc macro_width {master_name} {
  microns [[[ord::get_db] findMaster $master_name] getWidth]
}

proc macro_height {master_name} {
  microns [[[ord::get_db] findMaster $master_name] getHeight]
}

# Standard-cell area as placed, with every plain flop counted as its scan twin
proc netlist_cell_area {} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![is_synchronizer_flop [$inst getName]]} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Area of the macros with their halos on every side, which utilization leaves out
proc macro_keepout_area {halo} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set area [expr {$area + ([microns [$master getWidth]] + 2 * $halo) * ([microns [$master getHeight]] + 2 * $halo)}]
  }
  return $area
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

# Macro at a place relative to the core's lower left corner, snapped to sites and rows
proc place_core_macro {name x y orientation} {
  set core [[block] getCoreArea]
  set x [expr {[microns [$core xMin]] + [snap_down $x 0.054]}]
  set y [expr {[microns [$core yMin]] + [snap_down $y 0.27]}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [[block] findInst $name] setPlacementStatus FIRM
}

proc signal_terms {} {
  set terms {}
  foreach term [[block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND CLOCK}} continue
    if {[$term getName] in {clk reg_clk}} continue
    lappend terms $term
  }
  return $terms
}

# Clock pin at the middle of its stretch of an edge, on a track of its layer
proc place_clock_pin {name layer position edge} {
  set die [[block] getDieArea]
  switch $edge {
    bottom { set location [list $position [microns [$die yMin]]] }
    top { set location [list $position [microns [$die yMax]]] }
    left { set location [list [microns [$die xMin]] $position] }
    right { set location [list [microns [$die xMax]] $position] }
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

# Core of a partition whose height is given and whose width follows from the target utilization
proc partition_core_box {cell_area height} {
  global target_utilization macro_halo
  set margin_x 0.432
  set margin_y 0.54
  set area [expr {$cell_area / $target_utilization + [macro_keepout_area $macro_halo]}]
  set width [snap_up [expr {$area / $height}] 0.432]
  list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]
}

# Settings of the layout tool itself come from a hook file that the make include names
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

proc hook {name args} {
  if {[info procs ::hook_$name] ne ""} {
    return [::hook_$name {*}$args]
  }
}

# A hook whose answer the stage needs
proc required_hook {name args} {
  if {[info procs ::hook_$name] eq ""} {
    error "no hook_$name in the hook file"
  }
  ::hook_$name {*}$args
}

# Top rows
# M6 rows of a partition that the top routes over (top_rows, in um from the partition's south edge). The
# partition's own signals stay out of them, and its straps, which block only other nets, stay its supply
# pins.
proc reserve_top_rows {} {
  if {![info exists ::top_rows]} return
  set layer [[[ord::get_db] getTech] findLayer M6]
  set die [[block] getDieArea]
  foreach row $::top_rows {
    lassign $row low high
    set obstruction [odb::dbObstruction_create [block] $layer [$die xMin] [dbu $low] [$die xMax] [dbu $high]]
    $obstruction setExceptPGNetsObstruction
  }
}

# The abstract blocks each used layer whole, M6 too, since it holds straps. Its M6 obstruction becomes
# the rows between the top rows. The straps there stay blocked as the supply pins they are.
proc open_top_rows {lef} {
  if {![info exists ::top_rows]} return
  set die [[block] getDieArea]
  set width [format %g [microns [$die dx]]]
  set height [format %g [microns [$die dy]]]
  set rects {}
  set low 0.0
  foreach row [lsort -real -index 0 $::top_rows] {
    lassign $row row_low row_high
    if {$row_low > $low} {
      lappend rects "     RECT  0 $low $width $row_low ;"
    }
    set low $row_high
  }
  if {$low < $height} {
    lappend rects "     RECT  0 $low $width $height ;"
  }
  set file [open $lef]
  set text [read $file]
  close $file
  set whole "    LAYER M6 ;\n     RECT  0 0 $width $height ;\n"
  set at [string first $whole $text]
  if {$at < 0} {
    error "open_top_rows: no whole-layer M6 obstruction in $lef"
  }
  set text [string replace $text $at [expr {$at + [string length $whole] - 1}] "    LAYER M6 ;\n[join $rects \n]\n"]
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
}

# Hardened partition at a place in the die, fixed
proc place_block {name x y orientation} {
  place_macro -macro_name $name -location [list [snap_down $x 0.054] [snap_down $y 0.27]] -orientation $orientation
  [[block] findInst $name] setPlacementStatus FIRM
}

# Clock tree leaves

proc is_register {inst} {
  regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]
}

# Nets behind a clock net through buffers alone, with no gate and no inversion, that reach register clock pins
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        incr registers
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc nearest_leaf_net {root pin} {
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    error "no shape for the clock pin of [[$pin getInst] getName]"
  }
  set best "NULL"
  set best_distance 0
  foreach net [leaf_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no leaf net of [$root getName] for [[$pin getInst] getName]"
  }
  return $best
}
