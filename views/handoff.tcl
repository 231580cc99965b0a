set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(FLOW_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set_thread_count 4

# libraries of this corner alone
# A session with a second corner loaded wrote the slow corner's delays into
# the fast model, so each corner gets a session of its own.
foreach vt {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach master {fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$master.lib
}

read_db $out/final/dvmp.odb
read_spef $out/views/dvmp.spef

# handed-off constraints, clock ports undriven
# The SDC's set_driving_cell is kept off the clock ports while it is read,
# because write_timing_model can add that cell's delay to every arc.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {
  set data_inputs [all_inputs -no_clocks]
  set ports {}
  foreach port [lindex $args end] {
    if {$port in $data_inputs} { lappend ports $port }
  }
  if {[llength $ports]} {
    set_driving_cell_of_sdc {*}[lrange $args 0 end-1] $ports
  }
}
set_mode $mode
read_sdc $out/views/dvmp_$mode.sdc
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell

write_timing_model -library_name dvmp_${mode}_$corner $out/views/dvmp_${mode}_$corner.lib
