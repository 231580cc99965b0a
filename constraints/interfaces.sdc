# budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# mesh request and response
set mesh_inputs [get_ports {mesh_req_flitv mesh_req_flit[*] mesh_rsp_lcrdv}]
set mesh_outputs [get_ports {mesh_req_lcrdv mesh_rsp_flitv mesh_rsp_flit[*]}]
set_input_delay {*}[at_mean_arrival mesh_clk] -max 400 $mesh_inputs
set_input_delay {*}[at_mean_arrival mesh_clk] -min 0 $mesh_inputs
set_output_delay {*}[at_mean_arrival mesh_clk] -max 450 $mesh_outputs
set_output_delay {*}[at_mean_arrival mesh_clk] -min 0 $mesh_outputs

# link ports 0 and 1
set link_inputs [get_ports {link*_tx_lcrdv link*_rx_flitv link*_rx_flit[*]}]
set link_outputs [get_ports {link*_tx_flitv link*_tx_flit[*]}]
set_input_delay {*}[at_mean_arrival link_clk] -max 500 $link_inputs
set_input_delay {*}[at_mean_arrival link_clk] -min 0 $link_inputs
set_output_delay {*}[at_mean_arrival link_clk] -max 450 $link_outputs
set_output_delay {*}[at_mean_arrival link_clk] -min 0 $link_outputs

# ahb-lite configuration
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}]
set_input_delay {*}[at_mean_arrival fab_clk] -max 1800 $ahb_inputs
set_input_delay {*}[at_mean_arrival fab_clk] -min 0 $ahb_inputs
set_output_delay {*}[at_mean_arrival fab_clk] -max 1800 $ahb_outputs
set_output_delay {*}[at_mean_arrival fab_clk] -min 0 $ahb_outputs

# scan ports
# Chains 0 to 11 hold mesh flops, 12 to 14 link flops and 15 fabric flops. Their
# ports carry data only in shift, so here each one is held to a tenth of a mesh
# period against its chain's clock, which keeps every endpoint constrained.
foreach {clock chains} {mesh_clk {0 11} link_clk {12 14} fab_clk {15 15}} {
  lassign $chains first last
  for {set chain $first} {$chain <= $last} {incr chain} {
    set_input_delay {*}[at_mean_arrival $clock] -max 100 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}[at_mean_arrival $clock] -max 100 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}[at_mean_arrival $clock] -min 0 [get_ports "scan_out\[$chain\]"]
  }
}

# resets
# Each reset is asserted asynchronously and released through a synchronizer in
# its own domain, so its path carries a one-period bound and no hold check. The
# input delays only give the bounds a start.
set_input_delay {*}[at_mean_arrival mesh_clk] 0 [get_ports mesh_rst_n]
set_input_delay {*}[at_mean_arrival link_clk] 0 [get_ports link_rst_n]
set_input_delay {*}[at_mean_arrival fab_clk] 0 [get_ports fab_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports mesh_rst_n]
set_false_path -hold -from [get_ports mesh_rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports link_rst_n]
set_false_path -hold -from [get_ports link_rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]
