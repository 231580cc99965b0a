set platform $::env(FLOW_HOME)/platforms/asap7
set def $::env(CHECK_DEF)
set scan_cells [expr {[info exists ::env(SCAN_CELLS)] ? $::env(SCAN_CELLS) : {^SDFH}}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set srams {fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46 fakeram_256x128}
foreach sram $srams {
  read_lef $platform/lef/$sram.lef
}
foreach vt {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach sram $srams {
  read_liberty $platform/lib/NLDM/$sram.lib
}
read_def $def
set ::clock_tree_built 0
read_sdc constraints/shift.sdc

# endpoints of the reset pins in shift
# The shift constraints give the reset pins no hold check, which holds only
# while each of their paths ends at the D pin of a scan flop.
set failed 0
foreach port {mesh_rst_n link_rst_n fab_rst_n} {
  set ends 0
  set others 0
  foreach path [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    incr ends
    set pin [get_property $path endpoint]
    set instance [get_cells -quiet -of_objects $pin]
    if {$instance eq ""} {
      set cell port
      set name [get_full_name $pin]
    } else {
      set cell [get_property $instance ref_name]
      set name [lindex [split [get_full_name $pin] /] end]
    }
    if {$name ne "D" || ![regexp $scan_cells $cell]} {
      incr others
      if {$others <= 10} {
        puts "  $port reaches [get_full_name $pin] ($cell)"
      }
    }
  }
  set ok [expr {$ends > 0 && $others == 0}]
  puts [format "%s %-11s %5d endpoints, %d not a scan flop's D pin" [expr {$ok ? "PASS" : "FAIL"}] $port $ends $others]
  if {!$ok} {
    incr failed
  }
}
if {$failed} {
  exit 1
}
