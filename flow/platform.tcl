set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(FLOW_DIR)
file mkdir $out/reports
set_thread_count 8

# slow corner, all three flavours, then the SRAM views
# Stages from the clock tree on set fast_corner before this file, and then
# time hold at the fast corner too. The SRAMs have one typical view for both.
set sram_masters {fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46 fakeram_256x128}
proc read_corner {corner letters args} {
  global platform sram_masters
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${letters}_nldm_211120.lib.gz
    lappend files $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${letters}_nldm_220122.lib.gz
    lappend files $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${letters}_nldm_211120.lib.gz
    lappend files $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${letters}_nldm_211120.lib.gz
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${letters}_nldm_220123.lib
  }
  foreach master $sram_masters {
    lappend files $platform/lib/NLDM/$master.lib
  }
  foreach file $files {
    read_liberty {*}$args $file
  }
}
if {[info exists fast_corner]} {
  define_corners slow fast
  read_corner slow SS -corner slow
  read_corner fast FF -corner fast
} else {
  read_corner slow SS
}

proc read_stage {name} {
  global out
  read_db $out/$name.odb
}

proc save_stage {name} {
  global out
  write_db $out/$name.odb
  write_def $out/$name.def
}
