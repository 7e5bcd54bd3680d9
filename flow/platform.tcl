# ASAP7 views shared by synthesis and layout

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Threshold flavors, RVT first because the first library sets the units
set vt_flavors {R L SL}
set vt_names {R RVT L LVT SL SLVT}

proc corner_libs {corner} {
  global lib_dir vt_flavors vt_names
  set files {}
  foreach flavor $vt_flavors {
    set vt [dict get $vt_names $flavor]
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# Macros of the design, typical views only
set macro_names {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64}
set macro_libs [lmap name $macro_names { string cat $lib_dir/$name.lib }]
set macro_lefs [lmap name $macro_names { string cat $lef_dir/$name.lef }]

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavor $vt_flavors { string cat $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef }]

# Cells kept out of synthesis and repair
# DFFHQx4 and the latches have no scan twin. The fractional-drive cells are barred for pin access, as the platform does.
set dont_use_cells {
  DFFHQx4_ASAP7_75t_*
  DFFLQx4_ASAP7_75t_*
  DFFASRHQNx1_ASAP7_75t_*
  DHLx*_ASAP7_75t_*
  DLLx*_ASAP7_75t_*
  *x1p*_ASAP7_75t_*
  *xp*_ASAP7_75t_*
}

# Scan flops come in by the swap after the floorplan, never from synthesis
set synth_dont_use_cells [concat $dont_use_cells {SDF*_ASAP7_75t_*}]

# Port buffers
set port_buffer BUFx2_ASAP7_75t_R

# Clock tree cells, LVT, which keep the insertion delay short at a modest leakage
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L

# Filler and decap cells for the gaps in the rows, in every flavor, because each flavor's implant must be
# continued by a filler of its own
set filler_cells {}
foreach flavor $vt_flavors {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${name}_ASAP7_75t_$flavor
  }
}

# Spare cell group
# Each row gives a cell, its count and the tie cell (0 or 1) that holds its inputs. The kit has no 2:1 mux,
# so AO22 with one of the inverters stands in for one. The flop is the scan flop that every register uses.
set spare_group {
  INVx2    2 1
  BUFx4    1 1
  NAND2x1  4 1
  NOR2x1   4 1
  AOI21x1  1 0
  OAI21x1  1 0
  AOI22x1  1 0
  XOR2x1   1 0
  AO22x1   1 0
  SDFHx1   1 0
}
set spare_flavor R
set spare_tie TIELOx1
set spare_share_limit 3.0

# Via resistances for extraction, in ohms
# They are the platform's estimate values. V0 has none, and V9, which those leave out, takes V8's.
set cut_resistances {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
