# one mode a session
# Sign-off times each mode alone. With all three loaded together, hold repair
# padded input paths by up to 325 ps that shift mode alone misses by 10 ps,
# most likely because the port budgets of shift mode were placed under the
# case analysis of func mode. Each post-tree stage therefore reads exactly one
# mode's constraints, at both corners.
proc read_mode {mode} {
  set ::clock_tree_built 1
  set_mode $mode
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
}

proc report_mode {name} {
  global out
  set file [open $out/reports/${name}.txt w]
  foreach scene {slow fast} {
    foreach {side flag} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $flag -scene $scene -sort_by_slack -group_path_count 1] 0]
      set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
      set ends [llength [find_timing_paths -path_delay $flag -scene $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
      puts $file [format "%-5s %-5s wns %8s  failing %d" $scene $side $slack $ends]
    }
  }
  close $file
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $out/reports/${name}_setup.txt
  report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} > $out/reports/${name}_hold.txt
}

proc worst_slack {flag} {
  set path [lindex [find_timing_paths -path_delay $flag -sort_by_slack -group_path_count 1] 0]
  expr {$path eq "" ? 0.0 : [get_property $path slack]}
}

# global route
# Usage was 31% over the die, and what overflowed stood in the channel between
# the mask SRAMs with free tracks left, so the lower layers keep 30% back and
# the upper ones 20%.
proc route_globally {} {
  global out
  set_global_routing_layer_adjustment M2-M3 0.3
  set_global_routing_layer_adjustment M4-M7 0.2
  global_route -congestion_report_file $out/reports/congestion.rpt -verbose
  estimate_parasitics -global_routing
}

proc parasitics {} {
  if {[info exists ::env(ON_GLOBAL_ROUTES)]} {
    route_globally
  } else {
    estimate_parasitics -placement
  }
}
