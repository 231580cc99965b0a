source flow/platform.tcl
read_stage 5_stitch
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHL* DLL* ICG* SDF* DFF*}

# repair
# scan_en and test_mode are held by case analysis here, and would keep all
# their loads unbuffered without -case_ports.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
global_connect

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $out/reports/setup.txt
report_checks -path_delay max -group_path_count 200 -format end > $out/reports/setup_ends.txt
report_design_area > $out/reports/area.txt
set summary [open $out/reports/summary.txt w]
foreach clock {mesh_clk link_clk fab_clk} {
  set worst none
  set total 0.0
  foreach path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    if {$worst eq "none"} { set worst $slack }
    set total [expr {$total + $slack}]
  }
  if {$worst eq "none"} {
    set worst [get_property [lindex [find_timing_paths -path_group $clock -group_path_count 1] 0] slack]
  }
  puts $summary [format "%s wns %s tns %.1f" $clock $worst $total]
}
close $summary

source flow/checks.tcl

write_verilog $out/placed.v
save_stage placed
