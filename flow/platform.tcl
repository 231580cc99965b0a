set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(FLOW_DIR)
file mkdir $out/reports
set_thread_count 8

# slow corner, all three flavours, then the SRAM views
foreach vt {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set sram_masters {fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46 fakeram_256x128}
foreach master $sram_masters {
  read_liberty $platform/lib/NLDM/$master.lib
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
