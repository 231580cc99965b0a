set fast_corner 1
source flow/platform.tcl
source flow/modes.tcl
read_stage 7_shift_global
source $platform/setRC.tcl
set_wire_rc -clock -layers {M6 M5}

set_routing_layers -signal M2-M7 -clock M5-M7
route_globally

# detailed route
detailed_route -bottom_routing_layer M1 -top_routing_layer M7 \
  -output_drc $out/reports/route_drc.rpt
check_antennas -report_file $out/reports/antenna.txt

# fill
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

save_stage 7_route
