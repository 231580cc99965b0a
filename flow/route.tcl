set fast_corner 1
source flow/platform.tcl
read_stage 6_cts
read_modes
source $platform/setRC.tcl
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M5-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHL* DLL* ICG* SDF* DFF*}

# global route
# Usage was 31% over the die, and what overflowed stood in the channel between
# the mask SRAMs with free tracks left, so the lower layers keep 30% back and
# the upper ones 20%.
set_global_routing_layer_adjustment M2-M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2
global_route -congestion_report_file $out/reports/congestion.rpt -verbose

# antennas
# The kit's technology LEF states no antenna rules, so this count stays zero.
check_antennas -report_file $out/reports/antenna_global.txt

# repair on global routes
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_connect
global_route -start_incremental
global_route -end_incremental

# reports before detailed routing
estimate_parasitics -global_routing
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} > $out/reports/global_hold.txt
foreach mode {func capture shift} {
  set_mode $mode
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $out/reports/global_setup_$mode.txt
  report_worst_slack -max > $out/reports/global_slack_$mode.txt
  report_worst_slack -min >> $out/reports/global_slack_$mode.txt
}
set_mode func

# detailed route
detailed_route -bottom_routing_layer M1 -top_routing_layer M7 \
  -output_drc $out/reports/route_drc.rpt
check_antennas -report_file $out/reports/antenna.txt

# fill
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

save_stage 7_route
