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
    }
  }
}
foreach entry $sram_pins {
  [lindex $entry 0] disconnect
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -max_slew $clock_max_slew

# Each SRAM goes on the nearest leaf net of its ungated clock
foreach entry $sram_pins {
  lassign $entry pin root
  set leaf [nearest_leaf_net $root $pin]
  $pin connect $leaf
  puts "cts: [[$pin getInst] getName] clocked from [$leaf getName]"
}

write_stage 6_1_cts
