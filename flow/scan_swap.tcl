# Scan flop swap, synchronizer stages aside

source [file join [file dirname [info script]] common.tcl]

read_db $db_dir/3_pdn.odb

set db [ord::get_db]
set scan_enable [[[block] findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [[block] getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} continue
  set name [$inst getName]
  if {[is_synchronizer_flop $name]} {
    lappend kept $name
    continue
  }

  # Instances keep their names, which the equivalence check pairs with the RTL's registers.
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create [block] [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

global_connect

puts "scan swap: $swapped flops swapped, [llength $kept] synchronizer flops kept plain"
set report [open $report_dir/scan_swap.rpt w]
puts $report "swapped $swapped"
puts $report "kept_plain [llength $kept]"
foreach name $kept {
  puts $report "  $name"
}
close $report

write_stage 4_scan
