source constraints/clocks.sdc

# capture mode: a controller passes two pulses of its own clock
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Without a shift request the scan gates stay closed, so scan_clk reaches only
# the scan side of each controller.
set_case_analysis 0 [get_pins {u_occ_mesh.u_gate_scan.u_icg/GCLK u_occ_link.u_gate_scan.u_icg/GCLK u_occ_fab.u_gate_scan.u_icg/GCLK}]

source constraints/environment.sdc
source constraints/interfaces.sdc
source constraints/controllers.sdc

# Each capture pattern pulses only one controller, so no path between two
# functional clocks launches and captures in the same pattern. The crossings
# keep the bounds of func mode all the same.
source constraints/crossings.sdc

# test_occ_en is held for the whole pattern and synchronized in each controller
set_input_delay {*}[at_mean_arrival mesh_clk] 0 [get_ports {test_occ_en[0]}]
set_input_delay {*}[at_mean_arrival link_clk] 0 [get_ports {test_occ_en[1]}]
set_input_delay {*}[at_mean_arrival fab_clk] 0 [get_ports {test_occ_en[2]}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {test_occ_en[0]}]
set_false_path -hold -from [get_ports {test_occ_en[0]}]
set_max_delay 909 -ignore_clock_latency -from [get_ports {test_occ_en[1]}]
set_false_path -hold -from [get_ports {test_occ_en[1]}]
set_max_delay 4000 -ignore_clock_latency -from [get_ports {test_occ_en[2]}]
set_false_path -hold -from [get_ports {test_occ_en[2]}]
