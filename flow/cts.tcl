# Clock tree: one register tree from the clock pin, with the SRAMs hung on its leaves

source [file join [file dirname [info script]] common.tcl]

read_timing_corners
read_db $db_dir/5_place.odb
read_constraints
hook repair_settings

set_routing_layers -signal $signal_layers -clock $clock_layers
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

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -max_slew $clock_max_slew

# Each SRAM goes on the nearest leaf net of its ungated clock
# The leaf's driver takes the strongest clock buffer: an SRAM clock pin loads a leaf about as much as its
# registers do, and at a 50 ps aim such leaves gave 74 ps at TT on the routed slice.
foreach entry $sram_pins {
  lassign $entry pin root
  set leaf [nearest_leaf_net $root $pin]
  $pin connect $leaf
  [[$leaf getFirstOutput] getInst] swapMaster [[ord::get_db] findMaster [lindex $clock_buffers end]]
  puts "cts: [[$pin getInst] getName] clocked from [$leaf getName]"
}

# A gate that clocks only SRAMs drives them itself, where the level names a cell for it
# The tree builder sized the gate while its SRAMs were off its net, down to the smallest cell.
foreach entry $gated_pins {
  lassign $entry pin net
  $pin connect $net
  [[$net getFirstOutput] getInst] swapMaster [[ord::get_db] findMaster $macro_gate_cell]
  puts "cts: [[$pin getInst] getName] clocked from its gate on [$net getName]"
}

write_stage 6_1_cts
