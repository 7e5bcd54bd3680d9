# Power grid with rails, M5 and M6 straps and macro connections

source [file join [file dirname [info script]] common.tcl]

read_db $db_dir/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# A partition's M6 straps are its supply pins, which the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The straps stop at the core edge, so that the signal pins on the die edge keep clear of them.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins are M4 bars, joined by the M5 straps that cross them
# The bars are 96 nm high. Under a strap of 0.312 um, five cuts a crossing took an M4 pad of the bar's
# full height, whose 96 nm ends break the rule that M4 may not be an even multiple of its 24 nm minimum
# high (M4.W.3, 182 markers in the writer's register files in the top's sign-off run). Two cuts a
# crossing keep the pad 24 nm high.
define_pdn_grid -name sram -macro -cells {fakeram.* fakeregfile.*} -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5} -max_columns 2

level_power_grid

# The level's own M6 straps stay off its partitions. Over a slice's open M6 rows they took signal tracks,
# and their vias to M7 broke the cut spacing rule at every crossing (3,248 markers of the router's check
# before any signal was routed, scratch run of the 500 x 250 um top). The partitions' own M6 straps are
# joined from M7 by their macro grid.
set partition_keepouts {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] in $partition_names} {
    set box [$inst getBBox]
    lappend partition_keepouts [odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer M6] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
pdngen
foreach obstruction $partition_keepouts {
  odb::dbObstruction_destroy $obstruction
}
reserve_top_rows

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_stage 3_pdn
