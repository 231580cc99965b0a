# Crossings between the asynchronous functional clocks go through Gray-coded
# pointers, handshakes and two-flop synchronizers. Each path is bounded by the
# shorter period of its two clocks so that the bits of one word arrive within a
# cycle, and has no hold check because the clocks have no phase relation.
set_max_delay 909 -ignore_clock_latency -from [get_clocks mesh_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks mesh_clk] -to [get_clocks link_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks mesh_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks mesh_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mesh_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks mesh_clk] -to [get_clocks fab_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks mesh_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks mesh_clk]
