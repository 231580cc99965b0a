set fast_corner 1
source flow/platform.tcl
source flow/modes.tcl
read_stage 6_shift
source $platform/setRC.tcl
set_wire_rc -clock -layers {M6 M5}
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M5-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHL* DLL* ICG* SDF* DFF*}
estimate_parasitics -placement
read_mode func

route_globally

# antennas
# The kit's technology LEF states no antenna rules, so this count stays zero.
check_antennas -report_file $out/reports/antenna_global.txt

# func repair on global routes
# Capture and shift are checked and repaired on these routes in stages of
# their own.
# Hold is repaired only where it misses 3 ps. Per endpoint at FF, the
# global-route estimate came within a median 1.1 ps (95th percentile 3.0 ps)
# of the extracted routes on the ends that this stage padded in run W, but
# the repair also padded ends that met its margin: 1,423 buffers for 14 ends
# under 5 ps, which ended 26 ps above zero on the extracted wires.
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 3 -hold_missed_only
detailed_placement
global_connect
global_route -end_incremental

estimate_parasitics -global_routing
report_mode global_func
report_design_area > $out/reports/global_area.txt

save_stage 7_global
