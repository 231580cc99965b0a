# functional clocks
create_clock -name mesh_clk -period 1000 [get_ports mesh_clk]
create_clock -name link_clk -period 909 [get_ports link_clk]
create_clock -name fab_clk -period 4000 [get_ports fab_clk]

set_clock_uncertainty -setup 30 [get_clocks {mesh_clk link_clk}]
set_clock_uncertainty -setup 120 [get_clocks fab_clk]
set_clock_uncertainty -hold 10 [get_clocks {mesh_clk link_clk fab_clk}]

# shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]
