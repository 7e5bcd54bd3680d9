# Scan chains reordered by clock arrival on the built clock tree

set scan_lockup_cell DLLx1_ASAP7_75t_R

# Scan inputs that a net reaches through buffers and inverters
proc scan_inputs_of {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $iterm
        }
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return $found
}

# Flop that drives a net through buffers and inverters, or nothing
proc scan_driver_of {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} break
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc pin_point {term} {
  if {[string match *dbBTerm* $term]} {
    lassign [$term getFirstPinLocation] found x y
  } else {
    lassign [$term getAvgXY] found x y
  }
  if {!$found} {
    set box [[$term getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

proc point_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Connection of a pin or port to another net, past the dont-touch marks of placement and repair
proc scan_relink {term net} {
  set marked {}
  if {[string match *dbITerm* $term]} {
    set inst [$term getInst]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend marked $inst
    }
  }
  set old [$term getNet]
  foreach item [list $old $net] {
    if {$item ne "NULL" && [$item isDoNotTouch]} {
      $item setDoNotTouch 0
      lappend marked $item
    }
  }
  if {$old ne "NULL"} {
    $term disconnect
  }
  $term connect $net
  foreach item $marked {
    $item setDoNotTouch 1
  }
}

# Clock arrival of a register, early at FF and late at SS (ps)
proc scan_clock_arrival {inst} {
  set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
  list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

# Chains as placement stitched them, from the chain report
proc read_scan_chains {} {
  global report_dir
  set file [open $report_dir/scan_chains.rpt]
  gets $file header
  if {[lrange $header 0 5] ne {chain domain flops scan_in scan_out first}} {
    error "scan order: unexpected header in $report_dir/scan_chains.rpt: $header"
  }
  set chains {}
  while {[gets $file line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {[catch {lassign $line chain domain count in_name out_name first last}] || ![string is integer -strict $count]} {
      error "scan order: unparsed line in $report_dir/scan_chains.rpt: $line"
    }
    lappend chains [list $chain $domain $count $in_name $out_name $first $last]
  }
  close $file
  return $chains
}

# Links of one chain: the net on each flop's scan input, and the pin that takes the last flop to its port
proc trace_scan_chain {in_name out_name} {
  set in_term [[block] findBTerm $in_name]
  set out_term [[block] findBTerm $out_name]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "scan order: no port $in_name or $out_name"
  }
  set flops {}
  set seen {}
  set net [$in_term getNet]
  while {$net ne "NULL"} {
    set inputs [scan_inputs_of $net]
    if {[llength $inputs] == 0} break
    if {[llength $inputs] > 1} {
      error "scan order: [$net getName] reaches [llength $inputs] scan inputs"
    }
    set inst [[lindex $inputs 0] getInst]
    if {[dict exists $seen $inst]} {
      error "scan order: the chain from $in_name loops at [$inst getName]"
    }
    dict set seen $inst 1
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {![llength $flops]} {
    error "scan order: $in_name reaches no scan flop"
  }

  # The port's own buffer, or the port itself, is where the chain leaves
  set port_net [$out_term getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^(BUF|HB|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
    set exit [[$driver getInst] findITerm A]
  } else {
    set exit $out_term
  }
  if {[scan_driver_of [$exit getNet]] ne [lindex $flops end]} {
    error "scan order: $out_name is not driven by [[lindex $flops end] getName], the end of the chain from $in_name"
  }
  return [list $flops $exit]
}

# Scan wirelength of an order, in um
proc scan_order_length {start flops finish} {
  set length 0
  set point $start
  foreach inst $flops {
    set next [pin_point [$inst findITerm SI]]
    incr length [point_distance $point $next]
    set point [pin_point [$inst findITerm QN]]
  }
  incr length [point_distance $point $finish]
  microns $length
}

# Hops whose capture register is clocked later than its launch register by more than the tolerance
proc late_hops {flops arrivals reference corner tolerance} {
  set late {}
  set launch $reference
  set index 0
  foreach inst $flops {
    set capture [lindex [dict get $arrivals $inst] $corner]
    if {$capture > $launch + $tolerance} {
      lappend late $index
    }
    set launch $capture
    incr index
  }
  return $late
}

# Flops of a group by nearest neighbour from a point
proc nearest_path {flops point} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance -1
    set index 0
    foreach inst $flops {
      set distance [point_distance $point [pin_point [$inst findITerm SI]]]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $flops $best]
    lappend order $inst
    set flops [lreplace $flops $best $best]
    set point [pin_point [$inst findITerm QN]]
  }
  return $order
}

# The first hop counts from the mean arrival plus the scan inputs' minimum input delay (head, ps).
proc order_scan_chains {{tolerance 5.0} {head 0.0}} {
  global report_dir scan_lockup_cell
  estimate_parasitics -placement

  # Mean clock arrival of each domain's registers, which the port budgets count from
  set sums {}
  foreach inst [[block] getInsts] {
    if {![is_register $inst]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq ""} continue
    lassign [scan_clock_arrival $inst] fast slow
    dict lappend sums $source [list $fast $slow]
  }
  set means {}
  dict for {source values} $sums {
    set fast 0.0
    set slow 0.0
    foreach value $values {
      set fast [expr {$fast + [lindex $value 0]}]
      set slow [expr {$slow + [lindex $value 1]}]
    }
    dict set means $source [list [expr {$fast / [llength $values]}] [expr {$slow / [llength $values]}]]
  }

  set master [[ord::get_db] findMaster $scan_lockup_cell]
  set rows {}
  set listing {}
  set latches 0
  foreach entry [read_scan_chains] {
    lassign $entry chain domain count in_name out_name first last
    lassign [trace_scan_chain $in_name $out_name] flops exit
    if {[llength $flops] != $count} {
      error "scan order: chain $chain has [llength $flops] flops, the chain report $count"
    }
    lassign [dict get $means $domain] mean_fast mean_slow
    # The slow corner's tolerance scales with the tree's insertion delay
    set slow_tolerance [expr {$tolerance * $mean_slow / $mean_fast}]

    # Links that each launch flop drives, kept with it
    set in_net [[[lindex $flops 0] findITerm SI] getNet]
    set links {}
    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
      dict set links [lindex $flops $index] [[[lindex $flops [expr {$index + 1}]] findITerm SI] getNet]
    }
    dict set links [lindex $flops end] [$exit getNet]

    set arrivals {}
    set groups {}
    foreach inst $flops {
      dict set arrivals $inst [scan_clock_arrival $inst]
      dict lappend groups [[$inst findITerm CLK] getNet] $inst
    }
    set start [$in_net getFirstOutput]
    if {$start eq "NULL"} {
      set start [[block] findBTerm $in_name]
    }
    set start [pin_point $start]
    set finish [pin_point $exit]
    set before_fast [llength [late_hops $flops $arrivals [expr {$mean_fast + $head}] 0 $tolerance]]
    set before_slow [llength [late_hops $flops $arrivals [expr {$mean_slow + $head}] 1 $slow_tolerance]]
    set before_length [scan_order_length $start $flops $finish]

    # Groups latest first, the nearest of those within the tolerance of the latest left
    set latest {}
    dict for {net members} $groups {
      set arrival [tcl::mathfunc::max {*}[lmap inst $members { lindex [dict get $arrivals $inst] 0 }]]
      dict set latest $net $arrival
    }
    set order {}
    set point $start
    set launch Inf
    while {[dict size $latest]} {
      set top [tcl::mathfunc::max {*}[dict values $latest]]
      set best ""
      set best_distance -1
      dict for {net arrival} $latest {
        if {$arrival < $top - $tolerance || $arrival > $launch + $tolerance} continue
        foreach inst [dict get $groups $net] {
          set distance [point_distance $point [pin_point [$inst findITerm SI]]]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $net
            set best_distance $distance
          }
        }
      }
      if {$best eq ""} {
        dict for {net arrival} $latest {
          if {$arrival == $top} {
            set best $net
          }
        }
      }
      set path [nearest_path [dict get $groups $best] $point]
      lappend order {*}$path
      set point [pin_point [[lindex $path end] findITerm QN]]
      set launch [lindex [dict get $arrivals [lindex $path end]] 0]
      dict unset latest $best
    }

    # Scan inputs rewired in the new order
    set after_fast [late_hops $order $arrivals [expr {$mean_fast + $head}] 0 $tolerance]
    set after_slow [llength [late_hops $order $arrivals [expr {$mean_slow + $head}] 1 $slow_tolerance]]
    set source $in_net
    set added 0
    set index 0
    foreach inst $order {
      set net $source
      # Lock-up latch on the launch clock, open while it is low, so the capture flop takes the old bit
      if {$index in $after_fast} {
        if {$index == 0} {
          # The port launches at the mean arrival and the first flop is clocked later, so the latch
          # takes the first flop's own leaf. Closed from that leaf's rising edge, it keeps the port's
          # next bit from the flop until the falling edge. On a leaf elsewhere, chosen by its arrival,
          # a head latch's clock pin at the top read 178 ps of slew at TT against sign-off's 60 ps.
          set anchor $inst
          set clock_net [[$inst findITerm CLK] getNet]
        } else {
          set anchor [lindex $order [expr {$index - 1}]]
          set clock_net [[$anchor findITerm CLK] getNet]
        }
        set name scan_lockup_${chain}_$added
        set latch [odb::dbInst_create [block] $master $name]
        set latch_net [odb::dbNet_create [block] ${name}_q]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect $clock_net
        [$latch findITerm Q] connect $latch_net
        $latch setLocation {*}[$anchor getLocation]
        $latch setPlacementStatus PLACED
        set net $latch_net
        incr added
      }
      scan_relink [$inst findITerm SI] $net
      set source [dict get $links $inst]
      incr index
    }
    scan_relink $exit $source
    incr latches $added

    set after_length [scan_order_length $start $order $finish]
    lappend rows [list $chain $domain [llength $order] [dict size $groups] $before_fast $before_slow \
      [llength $after_fast] $after_slow $added [format %.0f $before_length] [format %.0f $after_length]]
    set position 0
    foreach inst $order {
      lassign [dict get $arrivals $inst] fast slow
      lappend listing [list $chain $position [$inst getName] [[[$inst findITerm CLK] getNet] getName] \
        [format %.1f $fast] [format %.1f $slow]]
      incr position
    }
  }
  if {$latches} {
    legalize
  }
  estimate_parasitics -placement

  # Reports
  set file [open $report_dir/scan_order.rpt w]
  puts $file "tolerance_ps $tolerance"
  puts $file "chain domain flops groups late_ff_before late_ss_before late_ff_after late_ss_after latches wirelength_before_um wirelength_after_um"
  foreach row $rows {
    puts $file $row
  }
  close $file
  set file [open $report_dir/scan_order_flops.rpt w]
  puts $file "chain position flop clock_net arrival_ff_ps arrival_ss_ps"
  foreach line $listing {
    puts $file $line
  }
  close $file
  puts "scan order: [llength $rows] chains reordered, $latches lock-up latches"
  return $rows
}
