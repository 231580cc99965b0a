set fast_corner 1
source flow/platform.tcl
source flow/modes.tcl
set mode $::env(HOLD_MODE)
read_db $::env(HOLD_ODB)
read_spef $::env(HOLD_SPEF)
read_mode $mode

# tree of a register: the controller whose output its clock pin hangs from
set block [ord::get_db_block]
set trees {}
proc tree_of {pin} {
  global block trees
  if {[get_property $pin is_port]} { return port }
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  # a two-port SRAM's read pins take rclk and its write pins wclk
  set clock_pins [expr {[string match r* [lindex [split [get_full_name $pin] /] end]] ? {CLK clk rclk} : {CLK clk wclk}}]
  set net ""
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getName] in $clock_pins} { set net [$term getNet] }
  }
  set seen {}
  while {$net ne "" && $net ne "NULL"} {
    set name [$net getName]
    if {[dict exists $trees $name]} { set tree [dict get $trees $name]; break }
    lappend seen $name
    set tree scan_clk
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} break
    if {[regexp {^u_occ_(mesh|link|fab)\.u_clock_or$} [$driver getName] -> domain]} {
      set tree $domain
      break
    }
    set input ""
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} { set input [$term getNet] }
    }
    set net $input
  }
  foreach name $seen { dict set trees $name $tree }
  return $tree
}

# worst hold path at FF through each buffer that this mode's repair inserted
set names [split [string trim [read [open $::env(HOLD_LIST)]]] "\n"]
set report [open $::env(HOLD_OUT) w]
foreach name $names {
  if {$name eq ""} continue
  set pins [get_pins -quiet $name/A]
  if {$pins eq ""} {
    puts $report "$name\tmissing"
    continue
  }
  set path [lindex [find_timing_paths -path_delay min -through $pins -scene fast -group_path_count 1] 0]
  if {$path eq ""} {
    puts $report "$name\tunconstrained"
    continue
  }
  set points [get_property $path points]
  set launch [get_property [lindex $points 0] arrival]
  set arrival [get_property [lindex $points end] arrival]
  set buffers 0
  foreach point $points {
    if {[string match hold* [get_full_name [get_property $point pin]]]} { incr buffers }
  }
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set startpoint [get_property $path startpoint]
  set endpoint [get_property $path endpoint]
  puts $report [join [list $name [get_full_name $startpoint] [tree_of $startpoint] \
    [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
    [get_full_name $endpoint] [tree_of $endpoint] \
    [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] \
    [format %.1f [get_property $path slack]] [format %.1f $launch] [format %.1f $arrival] $buffers] "\t"]
}
close $report
