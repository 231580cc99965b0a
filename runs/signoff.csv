name,figure,value
dvmp,bench_broadcast_link_cycles,6
dvmp,bench_broadcast_link_cycles_middle_slowest,6
dvmp,bench_broadcast_link_cycles_slow,8.03
dvmp,bench_broadcast_link_cycles_slow_expected,9.53
dvmp,bench_ingress_cycles_per_op,1
dvmp,bench_proxy_own_link_cycles,79
dvmp,bench_round_trip_bound_link_cycles,113
dvmp,bench_target_slots,12
dvmp,bench_unicast_cycles_per_op,2.01
dvmp,broadcast_time_ratio,1
dvmp,cell_area_um2,12567.1
dvmp,core_area_um2,30092.3
dvmp,die_area_um2,31631
dvmp,excepted_endpoints,22994
dvmp,exceptions,37
dvmp,hold_slack_ns,0.00201
dvmp,max_delays_ns,5.909
dvmp,period_ns,1
dvmp,power_mw,134.447
dvmp,setup_slack_ns,0.027607
dvmp,synth_cells,67639
dvmp,timed_endpoints,109980
dvmp,wire_length_um,573632
