set fast_corner 1
source flow/platform.tcl
source flow/modes.tcl
read_stage 6_tree
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHL* DLL* ICG* SDF* DFF*}
set_wire_rc -clock -layers {M6 M5}

# port budgets on the built tree
# The tree stage reads shift mode to balance the trees. With shift read
# before func in one session, func repair also padded input ports to shift
# mode's budgets (run O: 401 buffers on link inputs, with 69 ps of slack left
# at FF), so func repair has a session of its own.
estimate_parasitics -placement
read_mode func

# func repair at both corners
# Capture and shift are repaired in stages of their own after this one.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin 10
# The margin covers the change from placement estimates to routed wires. It
# was 15 ps, which left the padded ends 25 to 30 ps above zero at sign-off,
# while the flow's own hold on the extracted routes and sign-off's agreed
# within 1.2 ps on runs L to N. Global routing and the routed ECO repair what
# the estimates miss.
repair_timing -hold -hold_margin 5
detailed_placement
global_connect
check_placement

# reports
estimate_parasitics -placement
report_clock_latency -digits 1 > $out/reports/cts_latency.txt
report_clock_skew -digits 1 > $out/reports/cts_skew.txt
report_design_area > $out/reports/cts_area.txt
report_mode cts_func

save_stage 6_cts
