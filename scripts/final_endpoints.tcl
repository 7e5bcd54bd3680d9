# Worst setup endpoints at SS and worst hold endpoints at FF of a final layout, for the comparison with sign-off
# usage: LEVEL=... [BUILD_ROOT=...] [ENDPOINT_COUNT=50] [ENDPOINT_SPEF=...] [ENDPOINT_LIST=...] [ENDPOINT_OUT=...],
# run in the layout tool

source flow/common.tcl

set spef [expr {[info exists ::env(ENDPOINT_SPEF)] ? $::env(ENDPOINT_SPEF) : "$build_dir/final/$level.spef"}]
set count [expr {[info exists ::env(ENDPOINT_COUNT)] ? $::env(ENDPOINT_COUNT) : 50}]
set out_file [expr {[info exists ::env(ENDPOINT_OUT)] ? $::env(ENDPOINT_OUT) : "$report_dir/final_endpoints.tsv"}]
foreach file [list $db_dir/8_final.odb $spef] {
  if {![file exists $file]} {
    error "final endpoints: no $file"
  }
}

open_tree_stage $db_dir/8_final.odb
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
rebase_budgets

# Names as sign-off writes them, without the escapes before brackets
proc endpoint_name {path_end} {
  string map {\\ {}} [get_full_name [$path_end pin]]
}

proc slack_ps {path_end} {
  format %.3f [expr {[$path_end slack] * 1e12}]
}

set checks {setup {max SS} hold {min FF}}
set out [open $out_file.tmp w]
puts $out "check\tcorner\tsource\tslack_ps\tendpoint"

# Worst endpoints
# The count applies to each path group, so the groups' lists are merged and cut to the count again.
dict for {check setting} $checks {
  lassign $setting delay corner
  set worst {}
  foreach path_end [sta::find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
                      -sort_by_slack -corner $corner] {
    set name [endpoint_name $path_end]
    set slack [slack_ps $path_end]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  if {![dict size $worst]} {
    error "final endpoints: no $check path at $corner"
  }
  foreach {name slack} [lrange [lsort -stride 2 -index 1 -real $worst] 0 [expr {2 * $count - 1}]] {
    puts $out "$check\t$corner\tflow_worst\t$slack\t$name"
  }
}

# Endpoints that another list names, sign-off's worst among them
if {[info exists ::env(ENDPOINT_LIST)] && $::env(ENDPOINT_LIST) ne ""} {
  set list [open $::env(ENDPOINT_LIST)]
  set listed 0
  while {[gets $list line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {[llength [split $line \t]] != 2} {
      error "final endpoints: unparsed line in $::env(ENDPOINT_LIST): $line"
    }
    lassign [split $line \t] check name
    if {![dict exists $checks $check]} {
      error "final endpoints: unknown check $check in $::env(ENDPOINT_LIST)"
    }
    lassign [dict get $checks $check] delay corner
    set pattern [string map {[ \\[ ] \\]} $name]
    set object [expr {[string first / $name] < 0 ? [get_ports -quiet $pattern] : [get_pins -quiet $pattern]}]
    if {[llength $object] != 1} {
      puts $out "$check\t$corner\tlisted\tnone\t$name"
      continue
    }
    set path_ends [sta::find_timing_paths -to $object -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
                     -sort_by_slack -corner $corner]
    set slack none
    foreach path_end $path_ends {
      if {$slack eq "none" || [slack_ps $path_end] < $slack} {
        set slack [slack_ps $path_end]
      }
    }
    puts $out "$check\t$corner\tlisted\t$slack\t$name"
    incr listed
  }
  close $list
  puts "final endpoints: $listed listed endpoints timed"
}

close $out
file rename -force $out_file.tmp $out_file
puts "final endpoints: $out_file"
