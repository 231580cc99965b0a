# gatesyn tools/synth.tcl OUT SOURCES SDC [NAME=VALUE ..]
set defines [lassign $argv out sources sdc]
file mkdir $out
set platform $env(FLOW_HOME)/platforms/asap7
set_thread_count 8

# slow corner, every cell group in three flavours, the SRAM views last
foreach vt {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macros {fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46 fakeram_256x128}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# cells
# Only rising-edge flops whose scan twin keeps their pins are mapped: DFFHQN
# becomes SDFH after the floorplan. The smallest drive strengths stay out, as
# in the platform, to ease congestion.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHL* DLL* SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# design
set define_options {}
foreach define $defines {
  lappend define_options -define $define
}
read_rtl -top dvmp {*}$define_options {*}[split [string trim [read [open $sources]]]]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# instantiated clock gates stay, also where always enabled
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out/stages

write_netlist $out/dvmp.v
write_hints $out/hints
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt

# threshold mix
set counts {R 0 L 0 SL 0 macro 0}
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts macro
  }
}
set total 0
foreach count [dict values $counts] {
  incr total $count
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set report [open $out/flavours.txt w]
puts $report "instances $total"
dict for {flavour count} $counts {
  puts $report [format "%-6s %6d" $flavour $count]
}
puts $report [format "slvt_pct %.1f" $share]
close $report
