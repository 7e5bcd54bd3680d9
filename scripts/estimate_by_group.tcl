# Wire estimates of a layout and its routed lengths by net group, for scripts/estimate_by_group.py
# usage: LEVEL=rop_backend ESTIMATE_FROM=placement|global_routing ESTIMATE_OUT=folder
# [ESTIMATE_GROUPS_CSV=repeater groups CSV, with placement] [BUILD_ROOT=...], run in the layout tool

source flow/common.tcl

set from $::env(ESTIMATE_FROM)
set out_dir $::env(ESTIMATE_OUT)
set databases {placement 8_final global_routing 7_1_groute}
if {![dict exists $databases $from]} {
  error "estimate by group: ESTIMATE_FROM must be placement or global_routing"
}
set database $db_dir/[dict get $databases $from].odb
if {![file exists $database]} {
  error "estimate by group: no $database"
}
file mkdir $out_dir

# Estimate as the stages make it
# The placement stages take the clock wires' values from M5, the global route stage from the routes' layers.
open_tree_stage $database
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$from eq "placement"} {
  set_wire_rc -clock -layer M5
}
file delete -force {*}[glob -nocomplain $out_dir/${from}*.spef]
estimate_parasitics -$from -spef_file $out_dir/$from.spef

# One file a corner comes out with both corners defined. The slow corner's is kept, since the wire
# values do not change with the corner.
if {[file exists $out_dir/${from}_SS.spef]} {
  file rename -force $out_dir/${from}_SS.spef $out_dir/$from.spef
  file delete -force $out_dir/${from}_FF.spef
}
if {![file exists $out_dir/$from.spef]} {
  error "estimate by group: the estimate wrote no $out_dir/$from.spef"
}
puts "estimate by group: $out_dir/$from.spef"
if {$from ne "placement"} {
  exit
}

# Net groups of the repeater plan
# The groups file names the net at the head of each path, so every net behind the repair's buffers and
# inverters on that path takes its group too.
set groups_file $::env(ESTIMATE_GROUPS_CSV)
set handle [open $groups_file]
set header [split [gets $handle] ,]
set net_column [lsearch -exact $header net]
set group_column [lsearch -exact $header group]
if {$net_column < 0 || $group_column < 0} {
  error "estimate by group: $groups_file has no net and group columns"
}
set heads {}
while {[gets $handle line] >= 0} {
  set fields [split $line ,]
  dict set heads [lindex $fields $net_column] [lindex $fields $group_column]
}
close $handle

# Buffers and inverters that the flow inserted, which a path runs through
proc inserted_repeater {inst} {
  if {[[$inst getMaster] isBlock]} {
    return 0
  }
  if {![regexp {^(plan_repeater|hold|port_(in|out)_buffer|load_slew|rebuffer|split|wire|max_cap|max_length|fanout|buffer|gate_clone)} [$inst getName]]} {
    return 0
  }
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

set group_of {}
set missing 0
dict for {name group} $heads {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    incr missing
    continue
  }
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $group_of [$current getName]]} continue
    dict set group_of [$current getName] $group
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] || ![inserted_repeater [$iterm getInst]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
if {$missing} {
  error "estimate by group: nets of $groups_file missing from $database: $missing, so the file is of another layout"
}

# Routed length by layer and vias by cut layer, from each net's wire
proc wire_shapes {net} {
  set lengths {}
  set vias {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $lengths $vias]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set open 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$open} {
        dict incr lengths [[$decoder getLayer] getName] [expr {abs($x - $last_x) + abs($y - $last_y)}]
      }
      set last_x $x
      set last_y $y
      set open 1
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      dict incr vias [[[$decoder getVia] getBottomLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      dict incr vias [[[$decoder getTechVia] getBottomLayer] getName]
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set open 0
    }
  }
  return [list $lengths $vias]
}

# Vias are counted by the routing layer below them, so M2 stands for V2.
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set out [open $out_dir/nets.csv.tmp w]
puts $out [join [concat net group sig_type loads [lmap layer $layers { string cat $layer _um }] \
  [lmap layer $layers { string cat V [string range $layer 1 end] _count }]] ,]
set written 0
foreach net [[block] getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $group_of $name]} {
    set group [dict get $group_of $name]
  } elseif {$type eq "CLOCK" || [string match clknet_* $name]} {
    set group clock
  } elseif {[string match scan_en* $name]} {
    set group scan_enable
  } else {
    set group none
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  lassign [wire_shapes $net] lengths vias
  set row [list $name $group $type $loads]
  foreach layer $layers {
    lappend row [format %.3f [microns [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]]]
  }
  foreach layer $layers {
    lappend row [expr {[dict exists $vias $layer] ? [dict get $vias $layer] : 0}]
  }
  puts $out [join $row ,]
  incr written
}
close $out
file rename -force $out_dir/nets.csv.tmp $out_dir/nets.csv
puts "estimate by group: $written nets, [dict size $group_of] of them in groups, written to $out_dir/nets.csv"
