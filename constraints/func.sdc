source constraints/clocks.sdc

# functional mode: every controller passes its own clock
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Without a shift request the scan gates stay closed, so scan_clk reaches only
# the scan side of each controller.
set_case_analysis 0 [get_pins {u_occ_mesh.u_gate_scan.u_icg/GCLK u_occ_link.u_gate_scan.u_icg/GCLK u_occ_fab.u_gate_scan.u_icg/GCLK}]

source constraints/environment.sdc
source constraints/interfaces.sdc
source constraints/crossings.sdc
source constraints/controllers.sdc
