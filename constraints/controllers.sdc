# Each controller hands its clock over through two synchronizers: func_idle
# goes from the functional clock to scan_clk before the scan gate opens. The
# path is bounded by one functional period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mesh_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks mesh_clk] -to [get_clocks scan_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks scan_clk]
set_max_delay 4000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks scan_clk]
