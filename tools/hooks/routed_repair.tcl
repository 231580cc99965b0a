# repair loop of the layout tool on a routed design
# Each round repairs on extracted wires, routes in detail and extracts again.
# The variables come from the ECO stage that sources this file. Signal wires
# start at M2, as in the detailed route stage.
# Hold is repaired only at the ends that miss: in run W the shift stage put
# 221 buffers against one end that missed by 1.4 ps.
repair_routed_timing -rounds 2 \
  -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin {*}$eco_skip \
  -hold_args {-hold_missed_only} \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -design_args {-slew_margin 5 -cap_margin 5} \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $out/reports/${stage}_drc.rpt]
