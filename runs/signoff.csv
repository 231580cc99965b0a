name,figure,value
dvmp,bench_broadcast_link_cycles,6
dvmp,bench_broadcast_link_cycles_middle_slowest,6
dvmp,bench_broadcast_link_cycles_slow,11.55
dvmp,bench_ingress_cycles_per_op,1
dvmp,bench_target_slots,12
dvmp,bench_unicast_cycles_per_op,1.75
dvmp,broadcast_time_ratio,1
dvmp,cell_area_um2,12652.4
dvmp,core_area_um2,30092.3
dvmp,die_area_um2,31631
dvmp,excepted_endpoints,23002
dvmp,exceptions,37
dvmp,hold_slack_ns,0.004809
dvmp,max_delays_ns,5.909
dvmp,period_ns,1
dvmp,power_mw,134.493
dvmp,setup_slack_ns,0.020429
dvmp,synth_cells,67420
dvmp,timed_endpoints,109908
dvmp,wire_length_um,561831
