# Scan chains stitched by location, one set per clock domain

# Cells between a net and the tie cell that drives it through buffers, nearest first, or none if no tie drives it
proc tie_path {net} {
  set path {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend path $inst
    if {[string match TIELO* $master]} {
      return $path
    }
    if {![string match BUF* $master]} break
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Scan ports that the RTL leaves to this level: inputs that drive nothing and outputs tied low
proc free_scan_ports {} {
  set inputs {}
  set outputs {}
  foreach term [[block] getBTerms] {
    set name [$term getName]
    if {![regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> kind index]} continue
    set net [$term getNet]
    if {$kind eq "in"} {
      if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        lappend inputs [list $index $term]
      }
    } elseif {$net ne "NULL" && [llength [tie_path $net]]} {
      lappend outputs [list $index $term]
    }
  }
  list [lmap pair [lsort -integer -index 0 $inputs] { lindex $pair 1 }] \
       [lmap pair [lsort -integer -index 0 $outputs] { lindex $pair 1 }]
}

# Removes the buffers and the tie cell that drove a port, once nothing else reads them
proc remove_tie_path {path} {
  foreach inst $path {
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} break
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# Flops in a snake through horizontal stripes, so that neighbours in a chain are neighbours on the die
proc snake_order {flops stripe} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int([microns $y] / $stripe)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc connect_input {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc stitch_scan_chains {chain_count max_length} {
  lassign [free_scan_ports] inputs outputs
  if {[llength $inputs] != $chain_count || [llength $outputs] != $chain_count} {
    error "scan: expected $chain_count free scan_in and scan_out bits, found [llength $inputs] and [llength $outputs]"
  }

  # Scan flops by clock domain
  set domains {}
  foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq ""} {
      error "scan: no clock port reaches [$inst getName]"
    }
    dict lappend domains $source $inst
  }

  # Chains per domain in proportion to its flops, at least one each
  set total 0
  dict for {source flops} $domains { incr total [llength $flops] }
  set shares {}
  set left $chain_count
  set names [lsort [dict keys $domains]]
  foreach source $names {
    set rest [expr {[llength $names] - [llength $shares] - 1}]
    if {$rest == 0} {
      set count $left
    } else {
      set count [expr {max(1, min($left - $rest, round(double($chain_count) * [llength [dict get $domains $source]] / $total)))}]
    }
    dict set shares $source $count
    incr left -$count
  }

  set report {}
  set chain 0
  foreach source $names {
    set order [snake_order [dict get $domains $source] 10.0]
    set count [dict get $shares $source]
    set length [expr {int(ceil(double([llength $order]) / $count))}]
    if {$length > $max_length} {
      puts "scan: chains of $length flops in domain $source are longer than the $max_length planned"
    }
    for {set part 0} {$part < $count} {incr part} {
      set members [lrange $order [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
      set in_term [lindex $inputs $chain]
      set out_term [lindex $outputs $chain]

      # Scan input port to the first flop
      set net [$in_term getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] [$in_term getName]]
        $in_term connect $net
      }
      connect_input [[lindex $members 0] findITerm SI] $net

      # Each flop's QN to the next one's SI
      for {set index 1} {$index < [llength $members]} {incr index} {
        set previous [[lindex $members [expr {$index - 1}]] findITerm QN]
        set net [$previous getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create [block] "scan_link_${chain}_$index"]
          $previous connect $net
        }
        connect_input [[lindex $members $index] findITerm SI] $net
      }

      # Last flop to the scan output port, in place of its tie cell
      set path [tie_path [$out_term getNet]]
      $out_term disconnect
      remove_tie_path $path
      set last [[lindex $members end] findITerm QN]
      if {[$last getNet] eq "NULL"} {
        $last connect [odb::dbNet_create [block] "scan_tail_$chain"]
      }
      $out_term connect [$last getNet]

      lappend report [list $chain $source [llength $members] [$in_term getName] [$out_term getName] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
      incr chain
    }
  }
  return $report
}
