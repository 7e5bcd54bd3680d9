# Clock tree from the clock pin, with the SRAMs hung on its leaves

source [file join [file dirname [info script]] common.tcl]

read_timing_corners
read_db $db_dir/5_spares.odb
read_constraints
hook repair_settings

set_routing_layers -signal $signal_layers -clock $clock_layers

# The placement regions end here, because the tree builder kept its buffers out of them. At the top, the
# L2 corner's whole tree stood in a heap at the corner of the east channel, 45 um from its gates, with
# 230 ps of slew at the global route's estimate.
foreach region [[block] getRegions] {
  odb::dbRegion_destroy $region
}

# The platform's clock wire value is a thin layer's, and the tree is routed on M5 and above.
set_wire_rc -clock -layer M5

# SRAMs that share a clock net with registers leave it while the tree is built
# The tree builder would give them a macro tree of their own, clocked well ahead of the registers, and
# hold repair would then pad every SRAM input. SRAMs behind a gate of their own keep it.
set sram_pins {}
set gated_pins {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ni $macro_names} continue
  foreach pin [$inst getITerms] {
    if {![regexp {^[wr]?clk$} [[$pin getMTerm] getName]]} continue
    set net [$pin getNet]
    set registers 0
    foreach load [$net getITerms] {
      if {[is_register [$load getInst]]} {
        incr registers
      }
    }
    if {$registers} {
      lappend sram_pins [list $pin $net]
    } elseif {[info exists macro_gate_cell]} {
      lappend gated_pins [list $pin $net]
    }
  }
}
foreach entry [concat $sram_pins $gated_pins] {
  [lindex $entry 0] disconnect
}

# Clock targets on purpose, where a level sets them, are built into the tree as skew
set skew_options {}
if {[info exists clock_pin_offsets]} {
  foreach {pattern offset} $clock_pin_offsets {
    set_clock_latency $offset [get_pins $pattern]
  }
  set skew_options -latency_as_skew
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -max_slew $clock_max_slew {*}$skew_options

# Each SRAM goes on the nearest leaf net of its ungated clock
# The leaf's driver takes the strongest clock buffer, because an SRAM clock pin loads a leaf about as much
# as its registers do. At a 50 ps aim such leaves gave 74 ps at TT on the routed slice.
foreach entry $sram_pins {
  lassign $entry pin root
  set leaf [nearest_leaf_net $root $pin]
  $pin connect $leaf
  [[$leaf getFirstOutput] getInst] swapMaster [[ord::get_db] findMaster [lindex $clock_buffers end]]
  puts "cts: [[$pin getInst] getName] clocked from [$leaf getName]"
}

# A gate that clocks only SRAMs drives one strong clock buffer beside each SRAM's clock pins, where the
# level names a cell for the gate. The tree builder sized the gate while its SRAMs were off its net, down
# to the smallest cell. Sized up, the gate alone drove the four staging register files' eight pins (211 fF
# over 80 um) with 438 ps of slew at SS, and their clock came 590 ps after the writer's pin.
set macro_buffers {}
foreach entry $gated_pins {
  lassign $entry pin net
  dict lappend macro_buffers [[$pin getInst] getName] $entry
}
set index 0
dict for {name entries} $macro_buffers {
  set net [lindex $entries 0 1]
  set gate [[$net getFirstOutput] getInst]
  $gate swapMaster [[ord::get_db] findMaster $macro_gate_cell]
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster [lindex $clock_buffers end]] macro_clock_buffer_$index]
  set leaf [odb::dbNet_create [block] macro_clock_$index]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  set xs {}
  set ys {}
  foreach entry $entries {
    set pin [lindex $entry 0]
    $pin connect $leaf
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  # In the first row beyond the macro's halo on the side of its pins, at the pins' x
  set macro [[block] findInst $name]
  set box [$macro getBBox]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set halo [dbu $macro_halo]
  if {$y - [$box yMin] > [$box yMax] - $y} {
    set y [expr {[$box yMax] + $halo}]
  } else {
    set y [expr {[$box yMin] - $halo - [[$buffer getMaster] getHeight]}]
  }
  set x [expr {min(max($x, [$box xMin]), [$box xMax] - [[$buffer getMaster] getWidth])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "cts: $name clocked from [$buffer getName] on [$net getName]"
  incr index
}
if {$index} {
  legalize
}

write_stage 6_1_cts
