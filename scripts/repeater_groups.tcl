# Repair buffers of a layout by the net group whose path they sit on, for the repeater plan
# usage: DB=file.odb OUT=file.csv, run in the layout tool

read_db $::env(DB)
set block [ord::get_db_block]

proc microns {value} {
  expr {$value / 1000.0}
}

source [file join [file dirname [info script]] .. flow net_groups.tcl]

# Every path from a driver that is not itself an inserted buffer, through the inserted buffers, to its loads
set out [open $::env(OUT) w]
puts $out "net,group,source,sink,sink_pin,loads,driver_x,driver_y,manhattan,routed,repair,load_slew,rebuffer,weak,hold,port,planned,layers,repair_cells"
set paths 0
set repair_total 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne ""} {
    if {[passes [$driver getInst]]} continue
    set source [end_unit $driver back]
    lassign [iterm_xy $driver] driver_x driver_y
  } else {
    set term ""
    foreach candidate [$net getBTerms] {
      if {[$candidate getIoType] eq "INPUT"} {
        set term $candidate
      }
    }
    if {$term eq ""} continue
    set source port:[regsub {_.*} [$term getName] {}]
    lassign [bterm_xy $term] driver_x driver_y
  }

  set queue [list $net]
  set nets {}
  set counts [dict create repair 0 load_slew 0 rebuffer 0 weak 0 hold 0 port 0 planned 0]
  set cells {}
  set loads {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    lappend nets $current
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[passes $inst]} {
        set class [buffer_class $inst]
        dict incr counts $class
        if {$class eq "repair"} {
          set master [[$inst getMaster] getName]
          lappend cells [regsub {_ASAP7_75t} $master {}]
          if {[string match load_slew* [$inst getName]]} {
            dict incr counts load_slew
          } elseif {[string match rebuffer* [$inst getName]]} {
            dict incr counts rebuffer
          }
          if {[string match HB* $master]} {
            dict incr counts weak
          }
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lassign [iterm_xy $iterm] x y
        lappend loads [list $x $y [end_unit $iterm ahead] [[$iterm getMTerm] getName]]
      }
    }
    foreach term [$current getBTerms] {
      if {[$term getIoType] eq "OUTPUT"} {
        lassign [bterm_xy $term] x y
        lappend loads [list $x $y port:[regsub {_.*} [$term getName] {}] [$term getName]]
      }
    }
  }
  if {![llength $loads]} continue

  set farthest -1
  foreach load $loads {
    lassign $load x y unit pin
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $farthest} {
      set farthest $distance
      set sink $unit
      set sink_pin $pin
    }
  }
  set layers {}
  set routed 0
  foreach current $nets {
    dict for {layer length} [wire_lengths $current] {
      dict incr layers $layer $length
      incr routed $length
    }
  }
  set layer_text {}
  foreach layer [lsort [dict keys $layers]] {
    lappend layer_text "$layer:[format %.1f [microns [dict get $layers $layer]]]"
  }
  set group [net_group $source $sink $sink_pin]
  puts $out [join [list [$net getName] $group $source $sink $sink_pin [llength $loads] \
    [format %.2f [microns $driver_x]] [format %.2f [microns $driver_y]] [format %.2f [microns $farthest]] \
    [format %.2f [microns $routed]] {*}[dict values $counts] [join $layer_text " "] [join $cells " "]] ,]
  incr paths
  incr repair_total [dict get $counts repair]
}
close $out

# The paths must hold every repair buffer of the layout
set repair_cells 0
foreach inst [$block getInsts] {
  if {[buffer_class $inst] eq "repair"} {
    incr repair_cells
  }
}
puts "repeater groups: $paths paths, $repair_total of $repair_cells repair buffers, written to $::env(OUT)"
if {$repair_total != $repair_cells} {
  error "repeater groups: [expr {$repair_cells - $repair_total}] repair buffers lie on no traced path"
}
