# What a level's hold buffers pad, its scan hops' skew and hold slack, and its port registers' clock

# Session settings
set level $::env(LEVEL)
set stage $::env(HOLD_STAGE)
set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "FF"}]
set out_dir $::env(HOLD_OUT)
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set databases {final 8_final cts 6_1_cts repair 6_2_repair}
if {$level ni {mask_slice fragment_writer rop_backend} || ![dict exists $databases $stage] || $corner ni {SS FF}} {
  error "hold causes: LEVEL, HOLD_STAGE and HOLD_CORNER must name a level, final|cts|repair and SS|FF"
}
set database $build_root/$level/db/[dict get $databases $stage].odb
set parasitics $build_root/$level/final/$level.spef
foreach file [list $database $parasitics flow/$level.tcl] {
  if {![file exists $file]} {
    error "hold causes: no $file"
  }
}
file mkdir $out_dir
set tag ${level}_${stage}_$corner

# Hold margin of the level's repair
set settings [open flow/$level.tcl]
if {![regexp -line {^set hold_margin ([0-9.]+)} [read $settings] -> hold_margin]} {
  error "hold causes: no hold_margin in flow/$level.tcl"
}
close $settings

# Views, layout and constraints
# The routed layout is timed on its extracted parasitics in the functional mode, and the stages
# behind the clock tree on placement estimates in the shift mode, as the shift hold repair sees them.
source flow/platform.tcl
set partitions [expr {$level eq "rop_backend" ? {mask_slice fragment_writer} : {}}]
foreach file [concat [corner_libs $corner] $macro_libs] {
  read_liberty $file
}
foreach partition $partitions {
  read_liberty $build_root/$partition/views/${partition}_$corner.lib
}
read_db $database
set ::clock_tree_built 1
set mode [expr {$stage eq "final" ? "func" : "shift"}]
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
if {$stage eq "final"} {
  read_spef $parasitics
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# Cell kinds by master
proc master_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return [expr {[string match fake* $name] ? "macro" : "partition"}]
  }
  if {[string match ICG* $name]} {
    return gate
  }
  if {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
    return register
  }
  return logic
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Clock gate in front of a register's clock pin, through the tree's buffers and inverters
proc is_gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# Source of a scan input, back through buffers, inverters and hold cells
proc scan_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 256} {incr depth} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [list port [$term getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list none ""]
    }
    set source [$driver getInst]
    set kind [master_kind [$source getMaster]]
    if {$kind eq "register"} {
      return [list register $source]
    }
    if {$kind ne "logic" || ![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
      return [list $kind [$source getName]]
    }
    set net [[$source findITerm A] getNet]
  }
  return [list none ""]
}

proc hop_kind {capture source} {
  lassign $source kind launch
  set to [expr {[is_gated $capture] ? "gated" : "ungated"}]
  if {$kind eq "register"} {
    set from [expr {[is_gated $launch] ? "gated" : "ungated"}]
  } else {
    set from $kind
  }
  return "$from>$to"
}

# Clock arrival of a register, the mean of its early and late rise arrival
proc clock_arrival {inst} {
  set pin [sta::find_pin [$inst getName]/CLK]
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Mean clock arrival at the level's rising-edge registers, clock gates and macros left out
set total 0.0
set registers 0
foreach pin [all_registers -edge_triggered -rise_clock clk -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master] || [string match fake* $master] || $master in $partitions} continue
  set total [expr {$total + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  incr registers
}
if {!$registers} {
  error "hold causes: no registers on clk"
}
set mean [expr {$total / $registers}]

# Port registers, by the port groups that reach their data pins through logic
set skipped_ports {clk reg_clk scan_en test_mode}
set port_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name in $skipped_ports || [string match scan_in* $name]} continue
  set group [expr {$name in {rst_n reg_rst_n} ? $name : [regsub {_.*} $name _]}]
  set seen {}
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [master_kind [$inst getMaster]]
      if {$kind eq "logic"} {
        lappend queue [output_net $inst]
      } elseif {$kind eq "register" && [[$iterm getMTerm] getName] eq "D"} {
        dict set port_registers $inst $group 1
      }
    }
  }
}

set report [open $out_dir/hold_causes_$tag.txt w]
puts $report "$level, [dict get $databases $stage].odb, $mode mode at $corner (scripts/hold_causes.tcl)"
puts $report [format "mean clock arrival %.1f ps over %d rising-edge registers (early and late averaged), hold margin %s ps" \
  $mean $registers $hold_margin]

# Port registers' clock against the mean
set by_group {}
dict for {inst groups} $port_registers {
  set offset [expr {[clock_arrival $inst] - $mean}]
  foreach group [dict keys $groups] {
    dict lappend by_group $group $offset
  }
}
puts $report ""
puts $report "Input port registers, clock arrival against the mean (ps)"
puts $report [format "%-10s %9s %8s %8s %8s" group registers mean min max]
foreach group [lsort [dict keys $by_group]] {
  set offsets [dict get $by_group $group]
  set sum 0.0
  foreach offset $offsets {
    set sum [expr {$sum + $offset}]
  }
  puts $report [format "%-10s %9d %8.1f %8.1f %8.1f" $group [llength $offsets] [expr {$sum / [llength $offsets]}] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# What each hold buffer pads
# Each buffer is followed forward through logic to the pins that end its paths, and counts once, in
# the first of these classes that one of its ends falls into.
set classes {scan port_register internal_register macro partition output_port clock_gate other}
if {$stage eq "final"} {
  set counts {}
  set hop_counts {}
  set macro_counts {}
  # Where the buffers stand, by the first of these that one of their ends falls into
  set places {port_register staging_write bus_station scan}
  set place_counts {}
  set mixed 0
  set buffers 0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr buffers
    set ends {}
    set seen {}
    set queue [list [output_net $inst]]
    while {[llength $queue] && [dict size $seen] < 500} {
      set queue [lassign $queue net]
      if {$net eq "NULL" || [dict exists $seen $net]} continue
      dict set seen $net 1
      foreach term [$net getBTerms] {
        if {[$term getIoType] eq "OUTPUT"} {
          dict set ends output_port 1
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        switch [master_kind [$load getMaster]] {
          logic { lappend queue [output_net $load] }
          macro {
            dict set ends macro 1
            dict set ends macro_master [[$load getMaster] getName] 1
            if {[string match u_color_staging.* [$load getName]] && [string match wdata_in* $pin]} {
              dict set ends staging_write 1
            }
          }
          partition { dict set ends partition 1 }
          gate { dict set ends clock_gate 1 }
          register {
            if {$pin eq "SI"} {
              dict set ends scan 1
              dict set ends hop [hop_kind $load [scan_source $iterm]] 1
            } elseif {$pin eq "D"} {
              dict set ends [expr {[dict exists $port_registers $load] ? "port_register" : "internal_register"}] 1
              if {[regexp {^u_bus_(north|south)\.} [$load getName]]} {
                dict set ends bus_station 1
              }
            } else {
              dict set ends other 1
            }
          }
        }
      }
    }
    set found [lmap class $classes { expr {[dict exists $ends $class] ? $class : [continue]} }]
    if {![llength $found]} {
      set found other
    }
    if {[llength $found] > 1} {
      incr mixed
    }
    dict incr counts [lindex $found 0]
    set place [lmap kind $places { expr {[dict exists $ends $kind] ? $kind : [continue]} }]
    dict incr place_counts [expr {[llength $place] ? [lindex $place 0] : "other"}]
    if {[lindex $found 0] eq "scan"} {
      foreach hop [dict keys [dict get $ends hop]] {
        dict incr hop_counts $hop
      }
    }
    if {[lindex $found 0] eq "macro"} {
      foreach master [dict keys [dict get $ends macro_master]] {
        dict incr macro_counts $master
      }
    }
  }
  puts $report ""
  puts $report "Hold buffers ($buffers), by what they pad; $mixed pad ends of more than one class"
  foreach class $classes {
    puts $report [format "%-18s %7d" $class [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]]
  }
  puts $report "Scan padding by hop (launch>capture; a buffer that pads several hops counts in each)"
  foreach hop [lsort [dict keys $hop_counts]] {
    puts $report [format "%-18s %7d" $hop [dict get $hop_counts $hop]]
  }
  puts $report "Macro padding by macro"
  foreach master [lsort [dict keys $macro_counts]] {
    puts $report [format "%-18s %7d" $master [dict get $macro_counts $master]]
  }
  # Hold cells in line ahead of each staging file's write-data pin, walked back from the pin through
  # single-load hold cells
  set in_line 0
  set padded_pins 0
  foreach inst [$block getInsts] {
    if {![string match u_color_staging.* [$inst getName]] || [master_kind [$inst getMaster]] ne "macro"} continue
    foreach iterm [$inst getITerms] {
      if {![string match wdata_in* [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      set count 0
      while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} break
        incr count
        set net [[lindex [lmap input [[$driver getInst] getITerms] { expr {[$input isInputSignal] ? $input : [continue]} }] 0] getNet]
      }
      incr in_line $count
      if {$count} {
        incr padded_pins
      }
    }
  }
  puts $report "Staging files' write-data pins: $padded_pins driven by a hold cell, $in_line hold cells in line ahead of them"
  puts $report "Hold buffers by where they pad (input port registers, staging files' write-data pins, bus station registers, scan hops, other)"
  foreach place [concat $places other] {
    puts $report [format "%-18s %7d" $place [expr {[dict exists $place_counts $place] ? [dict get $place_counts $place] : 0}]]
  }
}

# Scan hops: skew and hold slack in the shift mode
proc bin_of {value edges} {
  set index 0
  foreach edge $edges {
    if {$value < $edge} break
    incr index
  }
  return $index
}

if {$stage ne "final"} {
  set skew_edges {-30 -20 -10 0 10 20 30 40}
  set slack_edges [list 0 $hold_margin]
  set hops [open $out_dir/scan_hops_$tag.csv w]
  puts $hops "capture,launch,hop,skew,slack"
  set stats {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set si [$inst findITerm SI]
    if {[$si getNet] eq "NULL"} continue
    set source [scan_source $si]
    set hop [hop_kind $inst $source]
    set slack [get_property [sta::find_pin [$inst getName]/SI] slack_min]
    if {$slack eq "" || abs($slack) > 1e20} {
      set slack none
    }
    if {[lindex $source 0] eq "register"} {
      set skew [expr {[clock_arrival $inst] - [clock_arrival [lindex $source 1]]}]
      set launch [[lindex $source 1] getName]
    } else {
      set skew none
      set launch [lindex $source 1]
    }
    puts $hops [join [list [$inst getName] $launch $hop $skew $slack] ,]
    dict lappend stats $hop [list $skew $slack]
  }
  close $hops

  puts $report ""
  puts $report "Scan hops by kind (launch>capture): skew = capture minus launch clock arrival (ps)"
  set header [format "%-20s %6s %7s %7s %7s" hop hops p5 median p95]
  foreach edge $skew_edges {
    append header [format " %6s" <$edge]
  }
  puts $report "$header [format %6s >=[lindex $skew_edges end]]"
  set all_need 0
  set all_spared 0
  set all_hops 0
  set slack_rows {}
  foreach hop [lsort [dict keys $stats]] {
    set skews {}
    set histogram [lrepeat [expr {[llength $skew_edges] + 1}] 0]
    set slack_histogram [lrepeat 3 0]
    set need 0
    set spared 0
    foreach entry [dict get $stats $hop] {
      lassign $entry skew slack
      if {$skew ne "none"} {
        lappend skews $skew
        set bin [bin_of $skew $skew_edges]
        lset histogram $bin [expr {[lindex $histogram $bin] + 1}]
      }
      if {$slack eq "none"} continue
      set bin [bin_of $slack $slack_edges]
      lset slack_histogram $bin [expr {[lindex $slack_histogram $bin] + 1}]
      if {$slack < $hold_margin} {
        incr need
        if {$skew ne "none" && $slack + max($skew, 0) >= $hold_margin} {
          incr spared
        }
      }
    }
    set count [llength [dict get $stats $hop]]
    incr all_hops $count
    incr all_need $need
    incr all_spared $spared
    if {[llength $skews]} {
      set sorted [lsort -real $skews]
      set n [llength $sorted]
      set row [format "%-20s %6d %7.1f %7.1f %7.1f" $hop $count [lindex $sorted [expr {int(0.05 * ($n - 1))}]] \
        [lindex $sorted [expr {$n / 2}]] [lindex $sorted [expr {int(0.95 * ($n - 1))}]]]
    } else {
      set row [format "%-20s %6d %7s %7s %7s" $hop $count - - -]
    }
    foreach value $histogram {
      append row [format " %6d" $value]
    }
    puts $report $row
    lappend slack_rows [format "%-20s %6d %8d %8d %8d %8d %8d" $hop $count {*}$slack_histogram $need $spared]
  }
  puts $report ""
  puts $report "Scan hops' hold slack at the SI pin, before shift-mode repair (need = below the margin of $hold_margin ps;"
  puts $report "spared = would meet the margin if the capture were clocked no later than the launch)"
  puts $report [format "%-20s %6s %8s %8s %8s %8s %8s" hop hops "<0" "<margin" ">=margin" need spared]
  foreach row $slack_rows {
    puts $report $row
  }
  puts $report [format "%-20s %6d %8s %8s %8s %8d %8d" all $all_hops "" "" "" $all_need $all_spared]

  # Hops below other margins, to tell the margin's share from the skew's
  set margins {0 3 5 8 11 16}
  set row [format "%-20s" "hops below margin"]
  set spared_row [format "%-20s" "of them spared"]
  foreach margin $margins {
    set below 0
    set spared 0
    dict for {hop entries} $stats {
      foreach entry $entries {
        lassign $entry skew slack
        if {$slack eq "none" || $slack >= $margin} continue
        incr below
        if {$skew ne "none" && $slack + max($skew, 0) >= $margin} {
          incr spared
        }
      }
    }
    append row [format " %7d" $below]
    append spared_row [format " %7d" $spared]
  }
  puts $report ""
  puts $report "Scan hops below a hold margin of (ps) [join $margins {, }]"
  puts $report $row
  puts $report $spared_row
}
close $report
puts "hold causes: $tag written to $out_dir"
