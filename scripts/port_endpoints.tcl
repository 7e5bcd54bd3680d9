# Port ends of the routed repair's layout in the layout stages' own timing, setup at SS and hold at FF
# usage: LEVEL=... PORT_STAGE=7_4_eco|7_5_clean PORT_SDC=... PORT_SPEF=... PORT_OUT=... [PORT_COUNT=50]
# [PORT_LIST=...] [BUILD_ROOT=...], run in the layout tool once for each mode

source flow/common.tcl

set stage $::env(PORT_STAGE)
set spef $::env(PORT_SPEF)
set count [expr {[info exists ::env(PORT_COUNT)] ? $::env(PORT_COUNT) : 50}]
set out_file $::env(PORT_OUT)
foreach file [list $db_dir/$stage.odb $::env(PORT_SDC) $spef] {
  if {![file exists $file]} {
    error "port endpoints: no $file"
  }
}

# Both corners and the mode's constraints, as the routed repair loads them
open_tree_stage $db_dir/$stage.odb $::env(PORT_SDC)
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
rebase_budgets

# Names as sign-off writes them, without the escapes before brackets
proc endpoint_name {pin} {
  string map {\\ {}} [get_full_name $pin]
}

proc slack_ps {path_end} {
  format %.3f [expr {[$path_end slack] * 1e12}]
}

# Worst path end at an object over every path group, or nothing
proc worst_end {object delay corner} {
  set worst ""
  foreach path_end [find_timing_paths -to $object -path_delay $delay -scenes $corner -group_path_count 1 \
                      -endpoint_path_count 1] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

set checks {setup {max SS} hold {min FF}}
set out [open $out_file.tmp w]
puts $out "check\tcorner\tsource\tslack_ps\tendpoint"

# Worst port ends, the output ports and the ends whose own worst path starts at an input port
# Each kind has a list of its own, because the ends from inputs alone filled the 50 worst of every
# level in the functional mode.
# The ends that an input reaches are taken in order of the input's path, and each is kept only where
# no other path to it is worse.
dict for {check setting} $checks {
  lassign $setting delay corner
  set worst {}
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay $delay -scenes $corner \
                      -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set name [endpoint_name [$path_end pin]]
    set slack [slack_ps $path_end]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  set worst [lrange [lsort -stride 2 -index 1 -real $worst] 0 [expr {2 * $count - 1}]]
  set outputs [expr {[llength $worst] / 2}]

  # Path ends last only until the next search, so their pins and slacks are kept
  set reached {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay $delay -scenes $corner \
                      -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack] {
    set pin [$path_end pin]
    if {[$pin is_top_level_port]} continue
    set name [endpoint_name $pin]
    set slack [$path_end slack]
    if {![dict exists $reached $name] || $slack < [lindex [dict get $reached $name] 0]} {
      dict set reached $name [list $slack $pin]
    }
  }
  set order [lsort -real -index 1 [lmap {name entry} $reached { list $name {*}$entry }]]
  set kept 0
  foreach entry $order {
    if {$kept >= $count} break
    lassign $entry name slack pin
    set own [worst_end $pin $delay $corner]
    if {$own eq "" || ![[get_property $own startpoint] is_top_level_port]} continue
    dict set worst $name [slack_ps $own]
    incr kept
  }
  puts "port endpoints: $check at $corner, $outputs output ends and $kept ends from inputs of [dict size $reached]"

  if {!$outputs || !$kept} {
    error "port endpoints: no $check end of an output or from an input at $corner"
  }
  foreach {name slack} $worst {
    puts $out "$check\t$corner\tflow_worst\t$slack\t$name"
  }
}

# Ends that another list names, sign-off's worst port ends among them
if {[info exists ::env(PORT_LIST)] && $::env(PORT_LIST) ne ""} {
  set list [open $::env(PORT_LIST)]
  set listed 0
  while {[gets $list line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {[llength [split $line \t]] != 2} {
      error "port endpoints: unparsed line in $::env(PORT_LIST): $line"
    }
    lassign [split $line \t] check name
    if {![dict exists $checks $check]} {
      error "port endpoints: unknown check $check in $::env(PORT_LIST)"
    }
    lassign [dict get $checks $check] delay corner
    # A macro's bus pin is matched only by its plain name, and other pins also escaped
    set object {}
    foreach pattern [list $name [string map {[ \\[ ] \\]} $name]] {
      set object [expr {[string first / $name] < 0 ? [get_ports -quiet $pattern] : [get_pins -quiet $pattern]}]
      if {[llength $object] == 1} break
    }
    set slack none
    if {[llength $object] == 1} {
      set own [worst_end $object $delay $corner]
      if {$own ne ""} {
        set slack [slack_ps $own]
      }
    }
    puts $out "$check\t$corner\tlisted\t$slack\t$name"
    incr listed
  }
  close $list
  puts "port endpoints: $listed listed ends timed"
}

close $out
file rename -force $out_file.tmp $out_file
puts "port endpoints: $out_file"
