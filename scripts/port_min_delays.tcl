# Earliest arrival at every partition input pin, flat, against the partition's mean register clock arrival

# Session settings
set mode $::env(PORT_MODE)
set corner [expr {[info exists ::env(PORT_CORNER)] ? $::env(PORT_CORNER) : "FF"}]
set out_dir $::env(PORT_OUT)
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
if {$mode ni {func shift} || $corner ni {SS FF}} {
  error "port min delays: PORT_MODE and PORT_CORNER must be func|shift and SS|FF"
}
file mkdir $out_dir
set tag ${mode}_$corner

proc level_file {level kind} {
  global build_root corner
  set name [expr {$kind eq "netlist" ? "$build_root/signoff/$level/layout/final.v" : "$build_root/signoff/$level/parasitics/$corner.spef"}]
  if {![file exists $name]} {
    error "port min delays: no $kind of $level ($name)"
  }
  return $name
}

# Libraries and netlists
source [file join [file dirname [info script]] .. flow platform.tcl]
foreach file [concat [corner_libs $corner] $macro_libs] {
  read_liberty $file
}
set partitions {mask_slice fragment_writer}
read_verilog [level_file rop_backend netlist]
foreach partition $partitions {
  read_verilog [level_file $partition netlist]
}
link_design rop_backend

# Constraints and parasitics, as for flat timing
set ::clock_tree_built 1
read_sdc constraints/rop_backend.$mode.sdc
set_propagated_clock [all_clocks]
foreach macro {fakeram_256x128 fakeram7_128x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}
read_spef [level_file rop_backend spef]
set instances {}
foreach partition $partitions {
  foreach cell [get_cells * -filter "ref_name == $partition"] {
    dict set instances [get_full_name $cell] $partition
  }
}
if {[dict size $instances] != 5} {
  error "port min delays: found [dict size $instances] partition instances, expected five"
}
dict for {instance partition} $instances {
  read_spef -path $instance [level_file $partition spef]
}

# Mean clock arrival at each instance's rising-edge registers
# Clock gates and macros are left out, and each register counts the mean of its early and late arrival.
proc clock_pin_of {pin} {
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $candidate is_clock]} {
      return $candidate
    }
  }
  return ""
}

set clock_pins {}
foreach pin [all_registers -edge_triggered -rise_clock clk -clock_pins] {
  set name [get_full_name $pin]
  set owner [lindex [split $name /] 0]
  if {![dict exists $instances $owner]} continue
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master] || [string match fake* $master]} continue
  dict lappend clock_pins $owner $pin
}
set means {}
dict for {instance partition} $instances {
  if {![dict exists $clock_pins $instance]} {
    error "port min delays: no registers in $instance"
  }
  set early 0.0
  set late 0.0
  set count 0
  foreach pin [dict get $clock_pins $instance] {
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    incr count
  }
  dict set means $instance [list $count [expr {$early / $count}] [expr {$late / $count}] \
    [expr {($early + $late) / 2.0 / $count}]]
}

# Cell classes by instance name, as the cell counts name them
proc cell_class {name} {
  switch -regexp -- $name {
    {^hold} { return hold }
    {^(clkbuf|clkload|cts|macro_clock_buffer|clone)} { return clock }
    {^port_(in|out)_buffer} { return port }
    {_tree_([0-9]+_|repeater_)[0-9]+$} { return repair }
    {^(load_slew|rebuffer|split|wire|max_cap|max_length|fanout|buffer|gate_clone)} { return repair }
  }
  return logic
}

# Port groups, by the prefix before the first underscore
proc port_group {name} {
  if {$name in {rst_n}} {
    return rst_n
  }
  if {[string match scan_in* $name]} {
    return scan_in
  }
  if {[regexp {^([a-z0-9]+_)} $name -> group]} {
    return $group
  }
  error "port min delays: no port group for $name"
}

# Earliest path into one input pin, split into its parts
# The arrival counts at the first cell pin inside the instance, so it takes all of the wire to the
# partition's port buffer, the part inside the partition included.
# Path points give their arrivals in seconds.
set time_unit [sta::unit_scale time]
set components {launch clock_to_output hold port repair logic other_partition wire}

proc path_points {end instance} {
  global time_unit
  set pins {}
  set arrivals {}
  set entry -1
  foreach point [$end points] {
    set point_pin [$point pin]
    if {$entry < 0 && [llength $pins] && [string match $instance/* [get_full_name $point_pin]]} {
      set entry [llength $pins]
    }
    lappend pins $point_pin
    lappend arrivals [expr {[$point arrival] / $time_unit}]
  }
  list $pins $arrivals $entry
}

# The path of least hold slack through a pin need not be its earliest, so when it is not, the paths of
# the earlier transition through the first cell pin inside are searched for the earliest one.
proc earliest_path {instance pin} {
  set ends [find_timing_paths -path_delay min -through $pin -group_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  lassign [path_points [lindex $ends 0] $instance] pins arrivals entry
  if {$entry < 1} {
    return ""
  }
  set entry_pin [lindex $pins $entry]
  set rise [get_property $entry_pin arrival_min_rise]
  set fall [get_property $entry_pin arrival_min_fall]
  set earliest [expr {min($rise, $fall)}]
  if {[lindex $arrivals $entry] - $earliest > 0.05} {
    set edge [expr {$rise <= $fall ? "rise" : "fall"}]
    foreach end [find_timing_paths -path_delay min -${edge}_through $entry_pin -group_path_count 200 \
                   -endpoint_path_count 20 -unique_paths_to_endpoint] {
      set candidate [path_points $end $instance]
      set index [lindex $candidate 2]
      if {$index > 0 && [lindex $candidate 1 $index] < [lindex $arrivals $entry]} {
        lassign $candidate pins arrivals entry
      }
    }
  }
  list $pins $arrivals $entry $earliest
}

proc split_path {instance pin} {
  global means
  set found [earliest_path $instance $pin]
  if {$found eq ""} {
    return ""
  }
  lassign $found pins arrivals entry earliest
  set mean [lindex [dict get $means $instance] 3]
  set parts [dict create launch 0.0 clock_to_output 0.0 hold 0.0 port 0.0 repair 0.0 logic 0.0 other_partition 0.0 wire 0.0]

  # Launch
  set start [lindex $pins 0]
  set start_name [get_full_name $start]
  set start_arrival [lindex $arrivals 0]
  if {[get_property $start is_port]} {
    dict set parts launch [expr {$start_arrival - $mean}]
    set launch_kind port
  } else {
    set clock_pin [clock_pin_of $start]
    set clock_arrival [get_property $clock_pin arrival_min_rise]
    dict set parts launch [expr {$clock_arrival - $mean}]
    dict set parts clock_to_output [expr {$start_arrival - $clock_arrival}]
    set launch_kind register
  }

  # Cells and wires up to the instance
  set hold_cells 0
  for {set index 1} {$index <= $entry} {incr index} {
    set from [lindex $pins [expr {$index - 1}]]
    set to [lindex $pins $index]
    set delay [expr {[lindex $arrivals $index] - [lindex $arrivals [expr {$index - 1}]]}]
    set to_cell [get_cells -of_objects $to]
    if {[get_property $to direction] eq "output" && [get_cells -of_objects $from] eq $to_cell} {
      set cell_name [get_full_name $to_cell]
      if {[string first / $cell_name] >= 0} {
        set class other_partition
      } else {
        set class [cell_class $cell_name]
        if {$class eq "clock"} {
          set class logic
        }
        if {$class eq "hold"} {
          incr hold_cells
        }
      }
    } else {
      set class wire
    }
    dict set parts $class [expr {[dict get $parts $class] + $delay}]
  }
  set arrival [lindex $arrivals $entry]
  set entry_pin [lindex $pins $entry]
  list [expr {$arrival - $mean}] [expr {$earliest - $mean}] $parts $hold_cells $start_name $launch_kind \
    [get_full_name $entry_pin]
}

# Every input pin of every instance
set skipped {clk scan_en test_mode}
set rows {}
set no_path {}
set unused {}
dict for {instance partition} $instances {
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin direction] ne "input"} continue
    set name [lindex [split [get_full_name $pin] /] end]
    if {$name in $skipped} continue
    set is_scan [string match scan_in* $name]
    if {($mode eq "shift") != $is_scan} continue
    if {[catch {split_path $instance $pin} result]} {
      error "port min delays: [get_full_name $pin]: $result"
    }
    if {$result eq ""} {
      if {[llength [get_fanout -from $pin -flat -endpoints_only]]} {
        lappend no_path [get_full_name $pin]
      } else {
        lappend unused [get_full_name $pin]
      }
      continue
    }
    lappend rows [concat [list $partition $instance $name [port_group $name]] $result]
  }
}

# Pins
set csv [open $out_dir/port_pins_$tag.csv w]
puts $csv "partition,instance,pin,group,arrival,earliest,[join $components ,],hold_cells,startpoint,launch,entry"
foreach row $rows {
  lassign $row partition instance name group arrival earliest parts hold_cells start launch_kind entry
  set values [lmap component $components { format %.2f [dict get $parts $component] }]
  puts $csv [join [concat [list $partition $instance $name $group [format %.2f $arrival] [format %.2f $earliest]] \
    $values [list $hold_cells $start $launch_kind $entry]] ,]
}
close $csv

# Summary by partition and group
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$fraction == 0.5} {
    set middle [expr {$count / 2}]
    if {$count % 2} {
      return [lindex $sorted $middle]
    }
    return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
  }
  lindex $sorted [expr {max(0, int(ceil($fraction * $count)) - 1)}]
}

set table [open $out_dir/port_min_delays_$tag.txt w]
puts $table "Flat $mode mode at $corner, sign-off netlists and parasitics under $build_root/signoff (scripts/port_min_delays.tcl)"
puts $table "Times in ps. Mean = mean over the instance's rising-edge registers (no clock gates, no macros) of (early + late) / 2."
puts $table ""
puts $table [format "%-10s %9s %9s %9s %9s" instance registers early late mean]
dict for {instance figures} $means {
  lassign $figures count early late mean
  puts $table [format "%-10s %9d %9.1f %9.1f %9.1f" $instance $count $early $late $mean]
}
puts $table ""

set groups {}
foreach row $rows {
  dict lappend groups [list [lindex $row 0] [lindex $row 3]] $row
}
puts $table "Arrival against the instance's mean, with the top's hold cells (with) and less their cell delay (without, an estimate)."
puts $table "holds = top hold cells on the pins' earliest paths, min_early = minimum against the mean of early arrivals only."
puts $table [format "%-16s %-9s %5s %8s %8s %8s %8s %8s %8s %6s %9s" partition group pins min p5 median min_w/o p5_w/o med_w/o holds min_early]
set paths {}
foreach key [lsort [dict keys $groups]] {
  set members [dict get $groups $key]
  set with {}
  set without {}
  set best ""
  set holds 0
  set early_minimum ""
  foreach row $members {
    set against_early [expr {[lindex $row 4] + [lindex [dict get $means [lindex $row 1]] 3] - [lindex [dict get $means [lindex $row 1]] 1]}]
    if {$early_minimum eq "" || $against_early < $early_minimum} {
      set early_minimum $against_early
    }
    set arrival [lindex $row 4]
    set hold [dict get [lindex $row 6] hold]
    lappend with $arrival
    lappend without [expr {$arrival - $hold}]
    incr holds [lindex $row 7]
    if {$best eq "" || $arrival < [lindex $best 4]} {
      set best $row
    }
  }
  lassign $key partition group
  puts $table [format "%-16s %-9s %5d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %6d %9.1f" $partition $group [llength $members] \
    [percentile $with 0] [percentile $with 0.05] [percentile $with 0.5] \
    [percentile $without 0] [percentile $without 0.05] [percentile $without 0.5] $holds $early_minimum]
  lappend paths $key $best
}
puts $table ""
puts $table "Earliest path of each group, in parts (launch = launch clock arrival against the mean)"
puts $table [format "%-16s %-9s %8s %7s %7s %7s %7s %7s %7s %7s %7s  %s" partition group arrival launch clk_q hold port repair logic partn wire "pin <- startpoint"]
foreach {key row} $paths {
  lassign $row partition instance name group arrival earliest parts hold_cells start launch_kind entry
  puts $table [format "%-16s %-9s %8.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f  %s <- %s" $partition $group $arrival \
    {*}[lmap component $components { dict get $parts $component }] $instance/$name $start]
}

# Bus bits listed as ranges
proc compact {names} {
  set buses {}
  foreach name $names {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
    } else {
      dict lappend buses $name ""
    }
  }
  set parts {}
  dict for {bus bits} $buses {
    if {[lindex $bits 0] eq ""} {
      lappend parts $bus
    } else {
      set bits [lsort -integer $bits]
      lappend parts "$bus\[[lindex $bits 0]:[lindex $bits end]\] ([llength $bits])"
    }
  }
  join $parts ", "
}

# Checks of the split
set mismatched 0
set unsplit 0
foreach row $rows {
  set arrival [lindex $row 4]
  if {abs($arrival - [lindex $row 5]) > 0.05} {
    incr mismatched
  }
  set total 0.0
  dict for {component value} [lindex $row 6] {
    set total [expr {$total + $value}]
  }
  if {abs($total - $arrival) > 0.05} {
    incr unsplit
  }
}
puts $table ""
puts $table "pins timed [llength $rows], unused inside the partition [llength $unused] ([compact $unused])"
puts $table "pins with a load but no path [llength $no_path] ([compact $no_path])"
puts $table "pins whose path arrival is not their earliest arrival: $mismatched; pins whose parts do not add up: $unsplit"
close $table
puts "port min delays: $tag, [llength $rows] pins, [llength $unused] unused, written to $out_dir"
if {![llength $rows] || [llength $no_path] || $mismatched || $unsplit} {
  error "port min delays: [llength $rows] pins timed, [llength $no_path] with no path, $mismatched not at their earliest, $unsplit not split"
}
