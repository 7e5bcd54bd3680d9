# Timing of the whole hierarchy at one mode and corner, flat or with the partitions as their views

# Session settings
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set analysis $::env(FLAT_ANALYSIS)
set out_dir $::env(FLAT_OUT)
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
if {$mode ni {func shift} || $corner ni {SS FF} || $analysis ni {flat views}} {
  error "flat timing: FLAT_MODE, FLAT_CORNER and FLAT_ANALYSIS must be func|shift, SS|FF and flat|views"
}
file mkdir $out_dir
set tag ${analysis}_${mode}_$corner

# Each level's final netlist and extracted parasitics, as sign-off writes them, unless named by
# FLAT_NETLIST_<level> and FLAT_SPEF_<level> (a %s there stands for the corner).
proc level_file {kind level} {
  global build_root corner
  set variable FLAT_[string toupper $kind]_$level
  if {[info exists ::env($variable)]} {
    set name [string map [list %s $corner] $::env($variable)]
  } elseif {$kind eq "netlist"} {
    set name $build_root/signoff/$level/layout/final.v
  } else {
    set name $build_root/signoff/$level/parasitics/$corner.spef
  }
  if {![file exists $name]} {
    error "flat timing: no $kind of $level ($name)"
  }
  return $name
}

# Libraries
source [file join [file dirname [info script]] .. flow platform.tcl]
foreach file [concat [corner_libs $corner] $macro_libs] {
  read_liberty $file
}
set partitions {mask_slice fragment_writer}
if {$analysis eq "views"} {
  foreach partition $partitions {
    set view $build_root/$partition/views/${partition}_$corner.lib
    if {![file exists $view]} {
      error "flat timing: no timing view $view"
    }
    read_liberty $view
  }
}

# Netlists
read_verilog [level_file netlist rop_backend]
if {$analysis eq "flat"} {
  foreach partition $partitions {
    read_verilog [level_file netlist $partition]
  }
}
link_design rop_backend

# Constraints, with the top's own SDC for the whole design
# Clocks are propagated as at sign-off, and the port budgets then count from the mean arrival at the
# registers. A dry run on placed netlists, before the clock tree, sets FLAT_IDEAL_CLOCKS instead.
set propagated [expr {![info exists ::env(FLAT_IDEAL_CLOCKS)]}]
set ::clock_tree_built $propagated
read_sdc constraints/rop_backend.$mode.sdc
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# The slices' RAMs have typical views only. The top's SDC derates only its own register files, so the
# partitions' macros get the same doubled derate here that their own constraints give them.
if {$analysis eq "flat"} {
  foreach macro {fakeram_256x128 fakeram7_128x64} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
  }
}

# Parasitics, the top's and one copy of each partition's for every instance of it
read_spef [level_file spef rop_backend]
set instances {}
foreach partition $partitions {
  foreach cell [get_cells * -filter "ref_name == $partition"] {
    dict set instances [get_full_name $cell] $partition
  }
}
if {[dict size $instances] != 5} {
  error "flat timing: found [dict size $instances] partition instances, expected four slices and the writer"
}
if {$analysis eq "flat"} {
  dict for {instance partition} $instances {
    read_spef -path $instance [level_file spef $partition]
  }
}

# Figures of the session, in ns
set time_scale [expr {[sta::unit_scale time] / 1e-9}]
set results [open $out_dir/$tag.txt w]
proc figure {name value} {
  global results time_scale
  if {$value eq "" || ![string is double $value] || abs($value) > 1e20} {
    puts $results "$name none"
  } else {
    puts $results [format "%s %.4f" $name [expr {$value * $time_scale}]]
  }
}

# Worst slack of the paths that some pins end or pass, at setup or hold
proc worst_of {delay how pins} {
  if {![llength $pins]} {
    return ""
  }
  set ends [find_timing_paths -path_delay $delay $how $pins -group_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  get_property [lindex $ends 0] slack
}

# Whole design
figure setup_wns [worst_slack -max]
figure setup_tns [total_negative_slack -max]
figure hold_wns [worst_slack -min]
figure hold_tns [total_negative_slack -min]

# Paths across each partition boundary, and when flat the paths that end inside it
set data_pins {}
if {$analysis eq "flat"} {
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    set owner [lindex [split $name /] 0]
    if {[dict exists $instances $owner]} {
      dict lappend data_pins $owner $pin
    }
  }
}
dict for {instance partition} $instances {
  set boundary [get_pins $instance/*]
  figure boundary_setup_$instance [worst_of max -through $boundary]
  figure boundary_hold_$instance [worst_of min -through $boundary]

  # The same by port group (disp_, res_, rst_n and so on), for the port budget table
  set groups {}
  foreach pin $boundary {
    set name [lindex [split [get_full_name $pin] /] end]
    if {$name in {clk scan_en test_mode}} continue
    if {$name eq "rst_n"} {
      dict lappend groups rst_n $pin
    } elseif {[regexp {^([a-z0-9]+_)} $name -> group]} {
      dict lappend groups $group $pin
    } else {
      error "flat timing: no port group for $instance/$name"
    }
  }
  dict for {group pins} $groups {
    figure group_setup_${instance}_$group [worst_of max -through $pins]
    figure group_hold_${instance}_$group [worst_of min -through $pins]
  }
  if {$analysis eq "flat"} {
    set inside [expr {[dict exists $data_pins $instance] ? [dict get $data_pins $instance] : {}}]
    figure inside_setup_$instance [worst_of max -to $inside]
    figure inside_hold_$instance [worst_of min -to $inside]
  }
}

# Clock arrival at the registers on each side of a partition boundary
# Every partition port is driven and received by a flop, so the first registers behind an instance pin
# are its port registers, and the registers in front of the pin on the other side are the top's.
proc clock_pin_of {pin} {
  set cell [get_cells -of_objects $pin]
  foreach candidate [get_pins -of_objects $cell] {
    if {[get_property $candidate is_clock]} {
      return $candidate
    }
  }
  return ""
}

proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set clock_pin [clock_pin_of $pin]
    if {$clock_pin eq ""} continue
    set arrival [get_property $clock_pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e20} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  expr {$count ? $total / $count : ""}
}

if {$analysis eq "flat" && $propagated} {
  dict for {instance partition} $instances {
    set inner {}
    set outer {}
    foreach pin [get_pins $instance/*] {
      set name [lindex [split [get_full_name $pin] /] end]
      if {[regexp {^(clk|rst_n|scan_)} $name]} continue
      if {[get_property $pin direction] eq "input"} {
        set inner [concat $inner [get_fanout -from $pin -endpoints_only -flat]]
        set outer [concat $outer [get_fanin -to $pin -startpoints_only -flat]]
      } else {
        set inner [concat $inner [get_fanin -to $pin -startpoints_only -flat]]
        set outer [concat $outer [get_fanout -from $pin -endpoints_only -flat]]
      }
    }
    set clock_pin [get_pins $instance/clk]
    figure clock_pin_arrival_$instance [get_property $clock_pin arrival_max_rise]
    set inner_arrival [mean_arrival $inner]
    set outer_arrival [mean_arrival $outer]
    figure port_arrival_$instance $inner_arrival
    figure top_arrival_$instance $outer_arrival
    if {$inner_arrival ne "" && $outer_arrival ne ""} {
      figure boundary_skew_$instance [expr {$inner_arrival - $outer_arrival}]
    } else {
      figure boundary_skew_$instance ""
    }
  }
}
close $results

# Worst paths for the record
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap} -digits 1 > $out_dir/$tag.setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 1 > $out_dir/$tag.hold.rpt
puts "flat timing: $tag written to $out_dir"
