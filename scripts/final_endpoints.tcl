# Worst setup endpoints at SS and worst hold endpoints at FF of a final layout, for the comparison with sign-off
# usage: LEVEL=... ENDPOINT_CORNER=SS|FF [BUILD_ROOT=...] [ENDPOINT_COUNT=50] [ENDPOINT_SPEF=...] [ENDPOINT_LIST=...]
# [ENDPOINT_OUT=...], run in OpenROAD once for each corner, which it times alone as sign-off does

source flow/common.tcl

set spef [expr {[info exists ::env(ENDPOINT_SPEF)] ? $::env(ENDPOINT_SPEF) : "$build_dir/final/$level.spef"}]
set count [expr {[info exists ::env(ENDPOINT_COUNT)] ? $::env(ENDPOINT_COUNT) : 50}]
set session_corner $::env(ENDPOINT_CORNER)
set out_file [expr {[info exists ::env(ENDPOINT_OUT)] ? $::env(ENDPOINT_OUT) : "$report_dir/final_endpoints_$session_corner.tsv"}]
foreach file [list $build_dir/final/$level.def $spef] {
  if {![file exists $file]} {
    error "final endpoints: no $file"
  }
}

if {$session_corner ni {SS FF}} {
  error "final endpoints: no corner SS or FF in ENDPOINT_CORNER"
}
# OpenROAD's timer reads the final DEF. The layout tool's timer put the reference register of the top's
# port budgets 45 ps early at SS, so its output ends read 45 ps worse than sign-off's.
open_corner_stage $db_dir/8_final.odb $session_corner $build_dir/final/$level.def
read_spef $spef
rebase_budgets

# Names as sign-off writes them, without the escapes before brackets
proc endpoint_name {path_end} {
  string map {\\ {}} [get_full_name [$path_end pin]]
}

proc slack_ps {path_end} {
  format %.3f [expr {[$path_end slack] * 1e12}]
}

set checks [dict filter {setup {max SS} hold {min FF}} script {check setting} { expr {[lindex $setting 1] eq $session_corner} }]
set out [open $out_file.tmp w]
puts $out "check\tcorner\tsource\tslack_ps\tendpoint"

# Worst endpoints
# The count applies to each path group, so the groups' lists are merged and cut to the count again.
dict for {check setting} $checks {
  lassign $setting delay corner
  set worst {}
  foreach path_end [sta::find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
                      -sort_by_slack] {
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
    if {$check ni {setup hold}} {
      error "final endpoints: unknown check $check in $::env(ENDPOINT_LIST)"
    }
    if {![dict exists $checks $check]} continue
    lassign [dict get $checks $check] delay corner
    # OpenROAD matches a macro's bus pin only by its plain name, and other pins also escaped
    set object {}
    foreach pattern [list $name [string map {[ \\[ ] \\]} $name]] {
      set object [expr {[string first / $name] < 0 ? [get_ports -quiet $pattern] : [get_pins -quiet $pattern]}]
      if {[llength $object] == 1} break
    }
    if {[llength $object] != 1} {
      puts $out "$check\t$corner\tlisted\tnone\t$name"
      continue
    }
    set path_ends [sta::find_timing_paths -to $object -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
                     -sort_by_slack]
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
