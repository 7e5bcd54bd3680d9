# Cells, area and workload power of a final layout by cell class, against sign-off's power
# usage: LEVEL DB SPEF ACTIVITY SIGNOFF_POWER MACRO_MODEL_MW TOLERANCE_PCT WORK_DIR OUT, and for the top
# PARTITIONS BUILD_ROOT, run in the layout tool

source [file join [file dirname [info script]] .. flow platform.tcl]
set cell_class_only 1
source [file join [file dirname [info script]] cell_classes.tcl]

set level $::env(LEVEL)
set partitions [expr {[info exists ::env(PARTITIONS)] ? $::env(PARTITIONS) : {}}]
set tolerance_pct $::env(TOLERANCE_PCT)

proc fail {message} {
  puts "power by class $::level: FAIL $message"
  exit 1
}

# Sign-off figures and macro model, as the make target passes them (mW)
foreach {name value} $::env(SIGNOFF_POWER) {
  dict set signoff $name $value
}
foreach name {power_mw leakage_power_mw macro_power_mw} {
  if {![dict exists $signoff $name]} {
    fail "sign-off figure $name not given"
  }
}
set macro_model_mw [expr {[info exists ::env(MACRO_MODEL_MW)] ? $::env(MACRO_MODEL_MW) : {}}]

foreach file [list $::env(DB) $::env(SPEF) $::env(ACTIVITY)] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

# Typical views
foreach file [concat [corner_libs TT] $macro_libs] {
  read_liberty $file
}
foreach partition $partitions {
  read_liberty $::env(BUILD_ROOT)/$partition/views/${partition}_TT.lib
}
read_db $::env(DB)
set block [ord::get_db_block]
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Workload activity, per pin and input port. Each line of the file gives transitions per second and
# the share of time high for a name with '.' between levels and no escapes.
set activity {}
set file [open $::env(ACTIVITY)]
set unparsed 0
while {[gets $file line] >= 0} {
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line - name density duty]} {
    dict set activity [regsub -all {\\(.)} $name {\1}] [list $density $duty]
  } elseif {[string match {set *} $line]} {
    incr unparsed
  }
}
close $file
if {[dict size $activity] == 0 || $unparsed > 0} {
  fail "activity file $::env(ACTIVITY): [dict size $activity] entries read, $unparsed lines not understood"
}

proc plain_name {object} {
  string map {/ .} [regsub -all {\\(.)} [get_full_name $object] {\1}]
}

# Densities are given per ns. Pins of equal activity are set together, which keeps the command
# count to the number of distinct figures.
set_cmd_units -time ns
set groups {}
set used {}
foreach pin [get_pins -hierarchical *] {
  set name [plain_name $pin]
  if {[dict exists $activity $name]} {
    dict lappend groups [dict get $activity $name] $pin
    dict set used $name 1
  }
}
foreach {figures pins} $groups {
  lassign $figures density duty
  set_power_activity -pins $pins -density [expr {$density * 1e-9}] -duty $duty
}
set ports 0
foreach port [all_inputs] {
  set name [plain_name $port]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    dict set used $name 1
    incr ports
  }
}
foreach port [all_outputs] {
  dict set used [plain_name $port] 1
}
set unused [lmap name [dict keys $activity] { expr {[dict exists $used $name] ? [continue] : $name} }]
set file [open [file join $::env(WORK_DIR) unused_activity.txt] w]
puts $file [join $unused \n]
close $file
puts "activity: [dict size $activity] entries, [dict size $used] matched ($ports input ports), [llength $unused] match nothing"
if {[llength $unused] > 0} {
  fail "[llength $unused] activity entries match no pin or port of the layout (unused_activity.txt)"
}

# Cells by class. Macros are a class of their own, and a partition's cells are counted in its own run.
set class_order {logic flop clock_tree tree_buffer hold_buffer planned_repeater repair_buffer port_buffer spare tap fill macro}
set members {}
set dbu [$block getDbUnitsPerMicron]
set partition_insts {}
foreach cell [get_cells *] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL"} {
    fail "no layout instance for [get_full_name $cell]"
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[lsearch -exact $partitions [$master getName]] >= 0} {
      dict lappend partition_insts [$master getName] [$inst getName]
      continue
    }
    set class macro
  } else {
    set class [cell_class $inst]
  }
  dict lappend members $class $cell
  dict incr counts $class
  dict incr areas_dbu $class [expr {[$master getWidth] * [$master getHeight]}]
}

# Power of each class from the timer's per-instance report (W)
proc class_power {cells} {
  set report [file join $::env(WORK_DIR) instances.txt]
  report_power -instances $cells -digits 8 > $report
  set internal 0.0
  set switching 0.0
  set leakage 0.0
  set rows 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 5 && [string is double -strict [lindex $fields 0]]} {
      lassign $fields cell_internal cell_switching cell_leakage
      set internal [expr {$internal + $cell_internal}]
      set switching [expr {$switching + $cell_switching}]
      set leakage [expr {$leakage + $cell_leakage}]
      incr rows
    }
  }
  close $file
  if {$rows != [llength $cells]} {
    fail "power report gave $rows rows for [llength $cells] cells"
  }
  list $internal $switching $leakage
}

# Macro model that sign-off adds to each macro's Liberty power (mW)
proc macro_model {cells} {
  set total 0.0
  foreach cell $cells {
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {![dict exists $::macro_model_mw $master]} {
      fail "no macro power figure for $master"
    }
    set total [expr {$total + [dict get $::macro_model_mw $master]}]
  }
  return $total
}

# Own cells
set rows {}
set total 0.0
set leakage_mw 0.0
set macro_mw 0.0
set may_be_empty [expr {[llength $partitions] > 0 ? {hold_buffer} : {hold_buffer tree_buffer planned_repeater}}]
foreach class $class_order {
  if {![dict exists $members $class]} {
    if {$class ni $may_be_empty} {
      fail "no cells of class $class"
    }
    lappend rows [list $level $class 0 0.0 0.0 0.0]
    continue
  }
  set cells [dict get $members $class]
  lassign [class_power $cells] internal switching leakage
  set dynamic [expr {($internal + $switching) * 1e3}]
  if {$class eq "macro"} {
    set dynamic [expr {$dynamic + [macro_model $cells]}]
  }
  set area [expr {[dict get $areas_dbu $class] / double($dbu * $dbu)}]
  lappend rows [list $level $class [dict get $counts $class] $area $dynamic [expr {$leakage * 1e6}]]
  set total [expr {$total + $dynamic + $leakage * 1e3}]
  set leakage_mw [expr {$leakage_mw + $leakage * 1e3}]
  if {$class eq "macro"} {
    set macro_mw [expr {$macro_mw + $dynamic + $leakage * 1e3}]
  }
}
puts [format "power by class %s: own cells %.3f mW" $level $total]

# Each partition instance from its own run's table, so the four slices come out alike
foreach {partition instances} $partition_insts {
  set table [file join [file dirname $::env(OUT)] ${partition}_power.csv]
  if {![file readable $table]} {
    fail "no power table of $partition ($table)"
  }
  set file [open $table]
  set lines [lsearch -all -inline -regexp [split [read $file] \n] "^$partition,"]
  close $file
  if {[llength $lines] != [llength $class_order]} {
    fail "$table has [llength $lines] class rows of $partition"
  }
  foreach instance $instances {
    set instance_total 0.0
    foreach line $lines {
      lassign [split $line ,] - class cells area dynamic leakage
      lappend rows [list $instance $class $cells $area $dynamic $leakage]
      set instance_total [expr {$instance_total + $dynamic + $leakage * 1e-3}]
    }
    puts [format "power by class %s: %s (%s) %.3f mW" $level $instance $partition $instance_total]
    set total [expr {$total + $instance_total}]
    set macro_mw [expr {$macro_mw + $instance_total}]
  }
}

set out [open $::env(OUT) w]
puts $out "# scripts/power_by_class.tcl, workload window at TT"
puts $out "scope,class,cells,area_um2,dynamic_mw,leakage_uw"
foreach row $rows {
  puts $out [format "%s,%s,%d,%.3f,%.6f,%.3f" {*}$row]
}
close $out

set scope ""
foreach row $rows {
  if {[lindex $row 0] ne $scope} {
    set scope [lindex $row 0]
    puts [format "\n%-16s %-14s %8s %10s %10s %10s" $scope class cells "area um2" "dyn mW" "leak uW"]
  }
  puts [format "%-16s %-14s %8d %10.1f %10.3f %10.2f" "" {*}[lrange $row 1 end]]
}

# Sign-off counts leakage of the level's own cells only, and at the top the partitions among the macros
set failed 0
foreach {name ours} [list power_mw $total leakage_power_mw $leakage_mw macro_power_mw $macro_mw] {
  set theirs [dict get $signoff $name]
  if {![string is double -strict $theirs] || $theirs <= 0} {
    fail "sign-off figure $name is $theirs"
  }
  set difference_pct [expr {100.0 * ($ours - $theirs) / $theirs}]
  puts [format "power by class %s: %s %.3f against sign-off's %.3f (%+.2f%%, tolerance %.1f%%)" \
    $level $name $ours $theirs $difference_pct $tolerance_pct]
  if {abs($difference_pct) > $tolerance_pct} {
    puts [format "power by class %s: FAIL %s differs from sign-off's by more than %.1f%%" $level $name $tolerance_pct]
    set failed 1
  }
}
if {$failed} {
  exit 1
}
puts "power by class $level: PASS, table in $::env(OUT)"
