# Stand-alone SDC of one level, mode and corner for the hand-off

set level $::env(LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_SDC_OUT)
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set partitions [expr {[info exists ::env(HANDOFF_PARTITIONS)] ? $::env(HANDOFF_PARTITIONS) : {}}]
if {$mode ni {func shift} || $corner ni {SS FF}} {
  error "handoff sdc: HANDOFF_MODE and HANDOFF_CORNER must be func|shift and SS|FF"
}
set source_sdc constraints/$level.$mode.sdc
set netlist $build_root/$level/final/$level.v
set spef [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : "$build_root/$level/final/$level.spef"}]
set out_file $out_dir/$level.$mode.$corner.sdc
file mkdir $out_dir

# Libraries and design
source [file join [file dirname [info script]] .. flow platform.tcl]
set libraries [concat [corner_libs $corner] $macro_libs]
foreach partition $partitions {
  lappend libraries $build_root/$partition/views/${partition}_$corner.lib
}
foreach file [concat $libraries $netlist $spef $source_sdc] {
  if {![file exists $file]} {
    error "handoff sdc: missing $file"
  }
}
foreach file $libraries {
  read_liberty $file
}
read_verilog $netlist
link_design $level

# Stand-ins for the sign-off helpers
# at_mean_arrival gives a marker in place of a reference pin, and the port delay commands record every
# delay that carries it instead of applying it. The clock tree, and so the latency, is the same without them.
set mean_delays {}
set mean_call 0

proc at_mean_arrival {clock} {
  incr ::mean_call
  list -clock $clock -mean_arrival_of $clock
}

proc record_port_delay {command arguments} {
  set clock ""
  set mean ""
  set flags {}
  set positional {}
  set index 0
  while {$index < [llength $arguments]} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock { set clock [lindex $arguments [incr index]] }
      -mean_arrival_of { set mean [lindex $arguments [incr index]] }
      -reference_pin { error "handoff sdc: $command names a reference pin, which the hand-off can't carry" }
      default {
        if {[string match -* $word] && ![string is double $word]} {
          lappend flags $word
        } else {
          lappend positional $word
        }
      }
    }
    incr index
  }
  if {$mean eq ""} {
    return 0
  }
  if {[llength $positional] != 2} {
    error "handoff sdc: $command $arguments: expected one delay and one object list"
  }
  lassign $positional delay objects
  set names {}
  foreach token [regexp -all -inline {\S+} [string map {\{ " " \} " "} $objects]] {
    set name [get_full_name $token]
    if {[get_ports -quiet $name] eq ""} {
      error "handoff sdc: $command: $name is not a port"
    }
    lappend names $name
  }
  set sides [lsearch -all -inline -regexp $flags {^-(max|min)$}]
  if {![llength $sides]} {
    set sides {-max -min}
  }
  set others [lsearch -all -inline -not -regexp $flags {^-(max|min)$}]
  foreach side $sides {
    lappend ::mean_delays [list $command $clock $side $delay $others $names]
  }
  return 1
}

foreach command {set_input_delay set_output_delay} {
  rename $command sta_$command
  proc $command {args} [format {
    if {![record_port_delay %1$s $args]} {
      sta_%1$s {*}$args
    }
  } $command]
}

# Source constraints, one command at a time
# Each command keeps its text and its leading comments, so that the copy can be written in order.
set handle [open $source_sdc]
set lines [split [read -nonewline $handle] \n]
close $handle

set commands {}
set pending {}
set comments {}
foreach line $lines {
  if {$pending eq "" && [regexp {^\s*(#.*)?$} $line]} {
    lappend comments $line
    continue
  }
  append pending $line \n
  if {![info complete $pending]} continue
  lappend commands [list $comments [string trimright $pending \n]]
  set pending {}
  set comments {}
}
if {$pending ne ""} {
  error "handoff sdc: $source_sdc ends inside a command"
}
set trailing $comments

# Commands that only build lists of ports, and the variables they set
proc assigned_variables {text} {
  set names {}
  if {[regexp {^\s*(set|lappend)\s+(\w+)} $text -> verb name]} {
    lappend names $name
  }
  foreach {whole name} [regexp -all -inline {lappend\s+(\w+)} $text] {
    lappend names $name
  }
  lsort -unique $names
}

proc is_list_building {text} {
  expr {[regexp {^\s*(set|lappend|for|foreach)\s} $text]
    && ![regexp {\m(create_\w+|set_\w+|group_path|remove_\w+|source)\M} $text]}
}

set entries {}
foreach command $commands {
  lassign $command comments text
  set word [lindex [regexp -inline {^\s*(\S+)} $text] 1]
  set kind keep
  set delays {}
  if {$word eq "source"} {
    # The sign-off helpers are never read here, and no other file may be sourced.
    set path [lindex $text 1]
    if {![string match /opt/signoff/* $path]} {
      error "handoff sdc: $source_sdc sources $path, which a stand-alone SDC can't"
    }
    set kind source
  } else {
    set calls $mean_call
    set before [llength $mean_delays]
    uplevel #0 $text
    if {$mean_call != $calls} {
      set kind mean_edge
    } elseif {[llength $mean_delays] != $before} {
      set kind resolved
      set delays [lrange $mean_delays $before end]
    } elseif {[is_list_building $text]} {
      set kind list
    }
  }
  lappend entries [list $kind $comments $text $delays]
}

# Clock latency at the registers
# Rising-edge registers of each clock that a budget counts from, without macros, partitions or clock
# gates. Early and late arrivals carry the derates, as the reference pin at sign-off does.
set_propagated_clock [all_clocks]
read_spef $spef

set mean_clocks [lsort -unique [lmap delay $mean_delays { lindex $delay 1 }]]
set latency {}
foreach clock $mean_clocks {
  set count 0
  set early 0.0
  set late 0.0
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    if {$reference in [concat $macro_names $partitions] || [string match ICG* $reference]} continue
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {![string is double -strict $min] || ![string is double -strict $max] || abs($max) > 1e20} {
      error "handoff sdc: no clock arrival at [get_full_name $pin]"
    }
    set early [expr {$early + $min}]
    set late [expr {$late + $max}]
    incr count
  }
  if {!$count} {
    error "handoff sdc: no registers on clock $clock"
  }
  dict set latency $clock [dict create count $count early [expr {$early / $count}] \
    mid [expr {($early + $late) / (2.0 * $count)}] late [expr {$late / $count}]]
}

# Resolved delays
# Sign-off's timer adds the reference pin's clock arrival to an input delay and to the capture edge of an
# output delay, and takes that arrival late on a -max path and early on a -min path, for inputs and
# outputs alike. The mean arrival stands in for the pin, taken the same way.
proc resolved {command clock side delay} {
  set take [expr {$side eq "-max" ? "late" : "early"}]
  set value [dict get $::latency $clock $take]
  format %.1f [expr {$command eq "set_input_delay" ? $delay + $value : $delay - $value}]
}

# Port lists, whole buses as name[*]
set buses {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
    dict lappend buses $base $name
  }
}

proc port_list {names {lead 0}} {
  set remaining {}
  foreach name $names {
    dict set remaining $name 1
  }
  set words {}
  dict for {base bits} $::buses {
    if {[llength $bits] < 2} continue
    set whole 1
    foreach bit $bits {
      if {![dict exists $remaining $bit]} {
        set whole 0
        break
      }
    }
    if {$whole} {
      lappend words "$base\[*\]"
      foreach bit $bits {
        dict unset remaining $bit
      }
    }
  }
  set remaining [dict keys $remaining]
  set words [lsort -dictionary [concat $words $remaining]]
  set text {}
  set line "\[get_ports \{"
  set width [expr {100 - $lead}]
  foreach word $words {
    if {[string length "$line $word"] > $width} {
      set width 100
      lappend text [string trimright $line]
      set line "  "
    }
    append line "$word "
  }
  lappend text "[string trimright $line]\}\]"
  join $text " \\\n"
}

# Copy
set listed_variables {}
foreach entry $entries {
  lassign $entry kind comments text
  if {$kind eq "list"} {
    foreach name [assigned_variables $text] {
      dict set listed_variables $name 1
    }
  }
}
set kept_text [join [lmap entry $entries { expr {[lindex $entry 0] eq "keep" ? [lindex $entry 2] : [continue]} }] \n]

set first [lindex $entries 0 1 0]
if {![regexp {^# (.*) \(([^()]*)\)$} $first -> title units]} {
  error "handoff sdc: $source_sdc does not begin with a title line such as '# level, mode (ps, fF)'"
}
set out [list \
  "# $title at $corner ($units), generated by scripts/handoff_sdc.tcl (make handoff-sdc-$level) from $source_sdc and the final netlist and parasitics; do not edit" \
  "" \
  "# Port budgets count from the mean clock arrival at the level's rising-edge registers, without macros and" \
  "# clock gates, and are resolved here to delays on the clock port at $corner. An input delay adds the mean" \
  "# arrival and an output delay subtracts it, the late arrival for -max and the early one for -min, as" \
  "# sign-off takes the arrival at its reference pin." \
  "#" \
  "# clock    registers  early (ps)  mid (ps)  late (ps)"]
dict for {clock arrival} $latency {
  lappend out [format "# %-8s %9d  %10.1f  %8.1f  %9.1f" $clock [dict get $arrival count] \
    [dict get $arrival early] [dict get $arrival mid] [dict get $arrival late]]
}

set propagated_written 0
set index 0
foreach entry $entries {
  lassign $entry kind comments text delays
  if {$index == 0} {
    set comments [lrange $comments 1 end]
  }
  incr index
  switch -- $kind {
    source {
      # The helper's comment goes with it, and propagated clocks stand in its place.
      while {[llength $comments] && [string match #* [lindex $comments end]]} {
        set comments [lrange $comments 0 end-1]
      }
      lappend out {*}$comments "# Clock tree" "set_propagated_clock \[all_clocks\]"
      set propagated_written 1
    }
    mean_edge {
      lappend out {*}$comments
    }
    list {
      set used [lmap name [assigned_variables $text] {
        expr {[regexp -- [format {\$\{?%s\M} $name] $kept_text] ? $name : [continue]}
      }]
      lappend out {*}$comments
      foreach name $used {
        set tokens [regexp -all -inline {\S+} [string map {\{ " " \} " "} [set ::$name]]]
        lappend out "set $name [port_list [lmap token $tokens { get_full_name $token }]]"
      }
    }
    resolved {
      lappend out {*}$comments
      foreach delay $delays {
        lassign $delay command clock side budget others names
        set figure [resolved $command $clock $side $budget]
        set head [join [concat $command -clock $clock $side $figure $others] " "]
        lappend out "$head [port_list $names [string length $head]]"
      }
    }
    default {
      lappend out {*}$comments $text
    }
  }
}
lappend out {*}$trailing
if {!$propagated_written} {
  lappend out "" "# Clock tree" "set_propagated_clock \[all_clocks\]"
}

# Nothing of the sign-off helpers, or of one timer's own syntax, may remain.
set text [join $out \n]
foreach pattern {{\msource\M} {\{\*\}} {-reference_pin} {at_mean_arrival} {delete_from_list} {-filter}} {
  foreach line [split $text \n] {
    if {![string match #* [string trim $line]] && [regexp -- $pattern $line]} {
      error "handoff sdc: the copy still holds '$line'"
    }
  }
}
set handle [open $out_file w]
puts $handle $text
close $handle

set handle [open $out_dir/$level.$mode.$corner.latency w]
dict for {clock arrival} $latency {
  puts $handle "$clock [dict get $arrival count] [format %.2f [dict get $arrival early]] [format %.2f [dict get $arrival mid]] [format %.2f [dict get $arrival late]]"
}
close $handle
puts "handoff sdc: $out_file written, [llength $mean_delays] port delays resolved"
