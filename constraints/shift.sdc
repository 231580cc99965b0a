source constraints/clocks.sdc

# shift mode: every controller passes scan_clk
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# A scan gate opens only after func_idle has passed its synchronizer, so while
# shifting the functional gates are closed and each functional clock reaches
# only its own controller.
set_case_analysis 0 [get_pins {u_occ_mesh.u_gate_func.u_icg/GCLK u_occ_link.u_gate_func.u_icg/GCLK u_occ_fab.u_gate_func.u_icg/GCLK}]

source constraints/environment.sdc
source constraints/controllers.sdc

# ports
# Every port is held to the tester's 4 ns budget on the shift clock.
source /opt/signoff/sdc.tcl
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}[at_mean_arrival scan_clk] -max 4000 $inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 4000 $outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $outputs

# resets
# In test mode a reset acts straight from its pin, and in shift every path from
# a reset pin ends at the D pin of a scan flop, which takes SI while scan_en is
# high. The tester also holds the pins constant through a pattern, so they keep
# the tester's bound and no hold check. tests/shift/reset_ends.tcl checks the
# endpoints on the layout.
set resets [get_ports {mesh_rst_n link_rst_n fab_rst_n}]
set_input_delay {*}[at_mean_arrival scan_clk] 0 $resets
set_max_delay 4000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
