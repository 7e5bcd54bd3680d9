# Placement stage

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan_stitch.tcl

open_stage $db_dir/4_scan.odb
hook repair_settings

# Placement regions, where a level has them. They follow the scan swap, which makes the flops anew.
if {[info procs place_level_regions] ne ""} {
  place_level_regions
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# First placement, by timing
# The placer's own repair passes come at a rough placement and buffer long top-level nets far more than
# the repair after placement does, so the placer only weights nets by timing here.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

# Chains follow the first placement
set chains [stitch_scan_chains $scan_chain_count 1500]
set report [open $report_dir/scan_chains.rpt w]
puts $report "chain domain flops scan_in scan_out first last"
foreach chain $chains {
  puts $report $chain
}
close $report

global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density -incremental

# Standard cells that a level fixed for global placement are legalized with the rest, which moves them
# off the tap cells by a site or two.
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# Port buffers
# Every switching port gets a buffer of the level's own, as sign-off asks, even where it meets only a
# partition's pin. They are inserted here rather than by the tool's port buffering, which passes over
# the ports that the functional constraints hold constant, and later repair keeps off them because it
# removes buffers on paths that it does not time. An input that roots a tree (scan enable, reset) gets
# a strong buffer, because the usual one drove the slice's scan enable tree to 372 ps at SS.
set tree_port_buffer BUFx12f_ASAP7_75t_R
set tree_port_loads 32
set index 0
set kept_nets {}
foreach term [[block] getBTerms] {
  if {[$term getSigType] in {POWER GROUND} || [$term getName] in {clk reg_clk}} continue
  set net [$term getNet]
  if {$net eq "NULL"} continue
  set cells 0
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads
    if {![[[$iterm getInst] getMaster] isBlock]} {
      incr cells
    }
  }
  if {$loads == 0} continue
  # Repair stays off a partition's net to a port where the level asks it to (kept_port_nets)
  set kept 0
  if {$cells == 0 && [info exists kept_port_nets]} {
    foreach pattern $kept_port_nets {
      if {[string match $pattern [$term getName]]} {
        set kept 1
        break
      }
    }
  }
  if {[$term getIoType] eq "INPUT"} {
    set cell [expr {$cells > $tree_port_loads ? $tree_port_buffer : $port_buffer}]
    set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name port_in_buffer -net_name port_in]
    set buffer [[block] findInst [$buffer getName]]
  } else {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
    # The port gets a net of its own, since its driver may also feed logic (the last flop of a chain).
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $port_buffer] port_out_buffer_$index]
    set port_net [odb::dbNet_create [block] port_out_$index]
    $term disconnect
    $term connect $port_net
    # The inner net takes no port's name, because a netlist written from the layout would join it to the
    # port and the buffer would fight its own driver.
    $net rename port_core_$index
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    incr index
  }
  # Each buffer stands at its pin. Placed by its loads, a top's L2 buffer landed 100 um from its pin, on the
  # far side of the writer, where the top has no horizontal layer.
  lassign [$term getFirstPinLocation] found x y
  set core [[block] getCoreArea]
  set master [$buffer getMaster]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells [$buffer getName]]
  if {$kept} {
    foreach iterm [$buffer getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend kept_nets [[$iterm getNet] getName]
      }
    }
  }
}
foreach name $kept_nets {
  set_dont_touch [get_nets $name]
}
puts "port buffers: $index outputs buffered, [llength $kept_nets] nets kept from repair"

# Buffer trees that a level builds by region
if {[info procs place_level_trees] ne ""} {
  place_level_trees
}
global_connect

# Planned repeaters, where a level has a plan
if {[info exists plan_repeater_spacing]} {
  source $flow_dir/repeaters.tcl
  write_stage 5_1_repeaters
}

# Repair of slew, capacitance and fanout, then of setup
# The chains' nets and drivers are held while repair runs here, because it sized the drivers that the
# chains resized again and buffered nets that meet every limit as planned. Later stages repair them.
if {[info exists chain_nets]} {
  set held_nets [lmap net $chain_nets { get_nets [$net getName] }]
  set held_drivers [lmap inst $chain_drivers { get_cells [$inst getName] }]
  set driver_cells [lmap inst $chain_drivers { [$inst getMaster] getName }]
  set_dont_touch $held_nets
  set_dont_touch $held_drivers
}
estimate_parasitics -placement
repair_design
legalize
estimate_parasitics -placement
repair_timing -setup
legalize
if {[info exists chain_nets]} {
  unset_dont_touch $held_nets
  unset_dont_touch $held_drivers
  set changed 0
  foreach inst $chain_drivers cell $driver_cells {
    if {[[$inst getMaster] getName] ne $cell} {
      incr changed
    }
  }
  puts "repeaters: $changed of [llength $chain_drivers] chain drivers sized again by the placement's repair"

  # Station rows clear of repeaters once the station flops are legal
  set near_stations 0
  foreach band [station_bands $plan_repeater_station_rows] {
    lassign $band x0 y0 x1 y1
    foreach name $repeaters {
      set box [[[block] findInst $name] getBBox]
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        incr near_stations
        puts "repeaters: $name stands within $plan_repeater_station_rows rows of a station row at [microns [$box xMin]] [microns [$box yMin]]"
      }
    }
  }
  puts "repeaters: $near_stations within $plan_repeater_station_rows rows of a station row"
  if {$near_stations} {
    error "repeaters: $near_stations planned repeaters stand within $plan_repeater_station_rows rows of a station row"
  }
}
check_placement -verbose

write_stage 5_place
write_def $db_dir/5_place.def
write_verilog -remove_cells {TAPCELL*} $db_dir/5_place.v

# Reports
estimate_parasitics -placement
source $flow_dir/report_place.tcl
