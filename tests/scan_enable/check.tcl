source tests/views/corner.tcl
set mode $::env(CHECK_MODE)
set report_file $::env(CHECK_REPORT)
if {$mode ni {capture shift}} {
  puts "CHECK_MODE must be capture or shift, not $mode"
  exit 1
}

# layout at the slow corner
# A placed DEF is timed on estimated wires with the clocks ideal, as before the
# tree. The routed netlist is timed on its extracted wires with the clocks
# propagated, and the wires are read ahead of the constraints, so that the port
# budgets count from the extracted clock arrivals.
if {[info exists ::env(CHECK_DEF)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  require_files $::env(CHECK_DEF)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach sram {fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46 fakeram_256x128} {
    read_lef $platform/lef/$sram.lef
  }
  read_corner_libraries SS
  read_def $::env(CHECK_DEF)
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set layout "$::env(CHECK_DEF), estimated wires, ideal clocks"
  set ::clock_tree_built 0
} else {
  require_files $::env(CHECK_NETLIST) $::env(CHECK_SPEF)
  read_corner_libraries SS
  read_verilog $::env(CHECK_NETLIST)
  link_design dvmp
  read_spef $::env(CHECK_SPEF)
  set layout "$::env(CHECK_NETLIST), $::env(CHECK_SPEF)"
  set ::clock_tree_built 1
}

# The mode's own constraints, with scan_en freed. Capture gives scan_en no
# input delay, so it gets one here to start the paths.
read_sdc constraints/$mode.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
unset_case_analysis [get_ports scan_en]
if {$mode eq "capture"} {
  set_input_delay 0 -clock scan_clk [get_ports scan_en]
}

# pins reached from a pin through wires and combinational arcs, and the last
# pins of that cone
proc reach {start} {
  set queue [list $start]
  set seen [dict create $start 1]
  set ends {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set pin [lindex $queue $index]
    set followed 0
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {wire combinational}} continue
        set followed 1
        set next [$edge to_pin]
        if {![dict exists $seen $next]} {
          dict set seen $next 1
          lappend queue $next
        }
      }
      $edges finish
    }
    if {!$followed} {
      lappend ends $pin
    }
  }
  return [list $queue $ends]
}

proc instance_name {pin} {
  set name [get_full_name $pin]
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

# domains
# Each tree is the cone of its controller's output. The transmit FIFO macros
# take both fast clocks, so only the cells that scan_en must reach are held to
# one tree. The controllers' own cells stand ahead of it and are placed by name.
set domains {mesh mesh_clk link link_clk fab fab_clk}
set domain_of {}
set problems {}
dict for {domain clock} $domains {
  set root [get_pins -quiet u_occ_$domain.u_clock_or/Y]
  if {$root eq ""} {
    puts "no output of the $domain controller"
    exit 1
  }
  foreach pin [lindex [reach $root] 0] {
    set instance [instance_name $pin]
    if {![dict exists $domain_of $instance] || $domain ni [dict get $domain_of $instance]} {
      dict lappend domain_of $instance $domain
    }
  }
}

# pins that scan_en must reach: the scan enable of every scan flop and every
# clock gate outside the controllers, and the scan gate of each controller
set expected {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[regexp {^u_occ_(mesh|link|fab)\.} $name -> domain]} {
    if {[string match *.u_gate_scan.u_icg $name]} {
      dict set expected $name/ENA [list $domain controller]
    }
  } elseif {[string match SDF* $master] || [string match ICG* $master]} {
    set trees [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : {}}]
    if {[llength $trees] != 1} {
      lappend problems "$name ($master) is on [llength $trees] clock trees"
      continue
    }
    set kind [expr {[string match SDF* $master] ? "scan_flop" : "clock_gate"}]
    dict set expected $name/SE [list $trees $kind]
  }
}

# the cone of scan_en
set port_pin [sta::get_port_pin_error port [get_ports scan_en]]
lassign [reach $port_pin] tree ends
set reached {}
foreach pin $ends {
  dict set reached [get_full_name $pin] $pin
}

# every net of the tree must carry extracted wires
set unannotated {}
if {$::clock_tree_built} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line] || [string trim $line] eq ""} continue
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      puts "unparsed line of the annotation report: $line"
      exit 1
    }
    dict set unannotated $name 1
  }
}
foreach pin $tree {
  if {[dict exists $unannotated [get_full_name $pin]]} {
    lappend problems "no parasitics on the net of [get_full_name $pin]"
  }
}

# latest arrival at each pin from the port, of either edge
set arrival {}
foreach from {-rise_from -fall_from} {
  foreach path [find_timing_paths $from [get_ports scan_en] -path_delay max -unconstrained \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set points [get_property $path points]
    set name [get_full_name [get_property $path endpoint]]
    set time [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    if {![dict exists $arrival $name] || $time > [dict get $arrival $name]} {
      dict set arrival $name $time
    }
  }
}

# setup time of a pin against its clock, the largest of its arcs
proc setup_time {pin} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ne "setup"} continue
      foreach arc [$edge timing_arcs] {
        foreach delay [$edge arc_delays $arc] {
          set worst [expr {max($worst, [sta::time_sta_ui $delay])}]
        }
      }
    }
    $edges finish
  }
  return $worst
}

# bounds
# In capture the enabled controller launches 2.5 to 3.5 of its periods after
# the fall of scan_en reaches its synchronizer. In shift scan_en changes within
# the 4 ns port budget of the start of a scan_clk period that has no pulse, and
# the next shift edge ends that period. The latency of each pin's own clock and
# the arrival at the synchronizer are left out, which makes both stricter.
set uncertainty {mesh_clk 30.0 link_clk 30.0 fab_clk 120.0 scan_clk 300.0}
set port_budget 4000.0
set bound {}
set rule {}
if {$mode eq "shift"} {
  set shift_period [get_property [get_clocks scan_clk] period]
  set mean_arrival [mean_clock_arrival scan_clk]
}
dict for {domain clock} $domains {
  if {$mode eq "capture"} {
    set period [get_property [get_clocks $clock] period]
    dict set bound $domain [expr {2.5 * $period - [dict get $uncertainty $clock]}]
    dict set rule $domain [format "2.5 x %.1f - %.1f" $period [dict get $uncertainty $clock]]
  } else {
    dict set bound $domain [expr {$shift_period - $port_budget - [dict get $uncertainty scan_clk] - $mean_arrival}]
    dict set rule $domain [format "%.1f - %.1f - %.1f - %.1f" $shift_period $port_budget \
      [dict get $uncertainty scan_clk] $mean_arrival]
  }
}

# every pin reached, against the bound of its domain
set count {}
set needed {}
set missing {}
dict for {domain clock} $domains {
  foreach kind {scan_flop clock_gate controller other} {
    dict set count $domain,$kind 0
    dict set needed $domain,$kind 0
  }
  dict set missing $domain {}
}
set worst {}
set scan_gate {}
dict for {name pin} $reached {
  if {[string first / $name] < 0} {
    lappend problems "scan_en reaches the port $name"
    continue
  }
  if {[dict exists $expected $name]} {
    lassign [dict get $expected $name] domain kind
  } else {
    set instance [instance_name $pin]
    set kind other
    if {![regexp {^u_occ_(mesh|link|fab)\.} $instance -> domain]} {
      set trees [expr {[dict exists $domain_of $instance] ? [dict get $domain_of $instance] : {}}]
      if {[llength $trees] != 1} {
        lappend problems "$name is on [llength $trees] clock trees"
        continue
      }
      set domain $trees
    }
  }
  if {![dict exists $arrival $name]} {
    lappend problems "$name is reached but not timed"
    continue
  }
  dict incr count $domain,$kind
  set setup [setup_time $pin]
  set settled [expr {[dict get $arrival $name] + $setup}]
  if {$kind eq "controller"} {
    dict set scan_gate $domain $settled
  }
  if {![dict exists $worst $domain] || $settled > [lindex [dict get $worst $domain] 0]} {
    dict set worst $domain [list $settled [dict get $arrival $name] $setup $name]
  }
}

dict for {name entry} $expected {
  lassign $entry domain kind
  dict incr needed $domain,$kind
  if {![dict exists $reached $name]} {
    dict lappend missing $domain $name
  }
}

set failed [llength $problems]
set report [open $report_file w]
puts $report "scan_en in $mode mode, SS, layout $layout"
puts $report [format "%-6s %6s %11s %11s %10s %5s %7s %12s %10s %8s %8s %9s  %-7s %s" domain pins scan_flops clock_gates \
  controller other missing scan_gate_ps arrival_ps setup_ps bound_ps margin_ps verdict "worst pin"]
dict for {domain clock} $domains {
  set pins 0
  foreach kind {scan_flop clock_gate controller other} {
    incr pins [dict get $count $domain,$kind]
  }
  set lost [dict get $missing $domain]
  if {![dict exists $worst $domain]} {
    puts $report [format "%-6s %6d  no pin reached  FAIL" $domain $pins]
    incr failed
    continue
  }
  lassign [dict get $worst $domain] settled latest setup name
  set margin [expr {[dict get $bound $domain] - $settled}]
  set ok [expr {$margin >= 0 && [llength $lost] == 0}]
  if {!$ok} {
    incr failed
  }
  set gate [expr {[dict exists $scan_gate $domain] ? [format %.1f [dict get $scan_gate $domain]] : "none"}]
  puts $report [format "%-6s %6d %5d/%-5d %5d/%-5d %4d/%-5d %5d %7d %12s %10.1f %8.1f %8.1f %9.1f  %-7s %s" $domain $pins \
    [dict get $count $domain,scan_flop] [dict get $needed $domain,scan_flop] \
    [dict get $count $domain,clock_gate] [dict get $needed $domain,clock_gate] \
    [dict get $count $domain,controller] [dict get $needed $domain,controller] \
    [dict get $count $domain,other] [llength $lost] $gate $latest $setup [dict get $bound $domain] $margin \
    [expr {$ok ? "pass" : "FAIL"}] $name]
  foreach name [lrange $lost 0 9] {
    puts $report "       not reached: $name"
  }
}
dict for {domain clock} $domains {
  puts $report "bound $domain [dict get $rule $domain] = [format %.1f [dict get $bound $domain]] ps"
}
foreach problem [lrange $problems 0 19] {
  puts $report $problem
}
puts $report [expr {$failed ? "FAIL scan_en $mode" : "PASS scan_en $mode"}]
close $report
puts [read [open $report_file]]
if {$failed} {
  exit 1
}
