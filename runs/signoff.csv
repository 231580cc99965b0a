name,figure,value
dvmp,bench_broadcast_link_cycles,6
dvmp,bench_broadcast_link_cycles_middle_slowest,6
dvmp,bench_broadcast_link_cycles_slow,8.03
dvmp,bench_broadcast_link_cycles_slow_expected,9.53
dvmp,bench_ingress_cycles_per_op,1
dvmp,bench_proxy_own_link_cycles,79
dvmp,bench_round_trip_bound_link_cycles,113
dvmp,bench_target_slots,12
dvmp,bench_unicast_cycles_per_op,2
dvmp,broadcast_time_ratio,1
dvmp,cell_area_um2,12579.2
dvmp,core_area_um2,30092.3
dvmp,die_area_um2,31631
dvmp,excepted_endpoints,22994
dvmp,exceptions,37
dvmp,hold_slack_ns,0.002175
dvmp,max_delays_ns,5.909
dvmp,period_ns,1
dvmp,power_mw,134.455
dvmp,setup_slack_ns,0.067225
dvmp,synth_cells,67726
dvmp,timed_endpoints,109980
dvmp,wire_length_um,569989
dvmp16,bench_broadcast_link_cycles,8
dvmp16,bench_broadcast_link_cycles_middle_slowest,8
dvmp16,bench_broadcast_link_cycles_slow,13.19
dvmp16,bench_broadcast_link_cycles_slow_expected,14.06
dvmp16,bench_ingress_cycles_per_op,1
dvmp16,bench_proxy_own_link_cycles,62
dvmp16,bench_round_trip_bound_link_cycles,194
dvmp16,bench_target_slots,16
dvmp16,bench_unicast_cycles_per_op,2
dvmp16,broadcast_time_ratio,1
dvmp16,cell_area_um2,14817.2
dvmp16,core_area_um2,33509.3
dvmp16,die_area_um2,35132
dvmp16,excepted_endpoints,27746
dvmp16,exceptions,37
dvmp16,hold_slack_ns,0.003584
dvmp16,max_delays_ns,5.909
dvmp16,period_ns,1
dvmp16,power_mw,138.478
dvmp16,setup_slack_ns,0.083554
dvmp16,synth_cells,80057
dvmp16,timed_endpoints,126126
dvmp16,wire_length_um,669971
