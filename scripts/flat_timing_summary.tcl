# Flat timing against the view-based timing of the top, from the figures of each session

set out_dir [lindex $argv 0]
set failed 0
set figures {}

proc read_figures {tag} {
  global out_dir
  set name $out_dir/$tag.txt
  if {![file exists $name]} {
    return {}
  }
  set table {}
  set handle [open $name]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 2} {
      dict set table {*}$line
    }
  }
  close $handle
  return $table
}

proc value {table key} {
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return none
}

puts [format "%-6s %-6s %-10s %10s %12s %10s %12s" mode corner analysis "WNS ns" "TNS ns" "hold ns" "hold TNS ns"]
foreach mode {func shift} {
  foreach corner {SS FF} {
    foreach analysis {flat views} {
      set table [read_figures ${analysis}_${mode}_$corner]
      dict set figures $analysis $mode $corner $table
      set row {}
      foreach key {setup_wns setup_tns hold_wns hold_tns} {
        lappend row [value $table $key]
      }
      puts [format "%-6s %-6s %-10s %10s %12s %10s %12s" $mode $corner $analysis {*}$row]

      # Only flat timing is judged against the targets
      if {$analysis ne "flat"} continue
      foreach key {setup_wns hold_wns} {
        set slack [value $table $key]
        if {$slack eq "none" || ![string is double $slack]} {
          puts "FAIL  $mode $corner: no $key"
          incr failed
        } elseif {$slack < 0} {
          puts "FAIL  $mode $corner: flat $key $slack ns"
          incr failed
        }
      }
    }
  }
}

# Each partition instance, flat against views
puts ""
puts [format "%-6s %-6s %-10s %12s %12s %12s %12s %12s %12s" mode corner instance \
  "views setup" "flat setup" "difference" "views hold" "flat hold" "difference"]
foreach mode {func shift} {
  foreach corner {SS FF} {
    set flat [dict get $figures flat $mode $corner]
    set views [dict get $figures views $mode $corner]
    foreach instance {u_slice0 u_slice1 u_slice2 u_slice3 u_writer} {
      set row {}
      foreach check {setup hold} {
        set from_views [value $views boundary_${check}_$instance]
        set from_flat [value $flat boundary_${check}_$instance]
        set inside [value $flat inside_${check}_$instance]
        if {[string is double -strict $inside] && [string is double -strict $from_flat]} {
          set from_flat [expr {min($from_flat, $inside)}]
        }
        if {[string is double -strict $from_views] && [string is double -strict $from_flat]} {
          set difference [format %.4f [expr {$from_flat - $from_views}]]
        } else {
          set difference none
        }
        lappend row $from_views $from_flat $difference
      }
      puts [format "%-6s %-6s %-10s %12s %12s %12s %12s %12s %12s" $mode $corner $instance {*}$row]
    }
  }
}

# Worst flat slack by partition port group, over both corners, for the port budget table
puts ""
puts [format "%-6s %-10s %-8s %12s %12s" mode instance group "setup ns" "hold ns"]
foreach mode {func shift} {
  set worst {}
  foreach corner {SS FF} {
    dict for {key slack} [dict get $figures flat $mode $corner] {
      if {![regexp {^group_(setup|hold)_(u_[a-z0-9]+)_(.+)$} $key -> check instance group]} continue
      if {![string is double -strict $slack]} continue
      set entry [list $instance $group $check]
      if {![dict exists $worst $entry] || $slack < [dict get $worst $entry]} {
        dict set worst $entry $slack
      }
    }
  }
  foreach entry [lsort -unique [lmap key [dict keys $worst] { lrange $key 0 1 }]] {
    lassign $entry instance group
    set setup [expr {[dict exists $worst [list $instance $group setup]] ? [dict get $worst [list $instance $group setup]] : "none"}]
    set hold [expr {[dict exists $worst [list $instance $group hold]] ? [dict get $worst [list $instance $group hold]] : "none"}]
    puts [format "%-6s %-10s %-8s %12s %12s" $mode $instance $group $setup $hold]
  }
}

puts ""
if {$failed} {
  puts "flat timing: FAIL ($failed)"
  exit 1
}
puts "flat timing: PASS"
