set fast_corner 1
source flow/platform.tcl
set_thread_count 4
source flow/modes.tcl
set mode $::env(HOLD_MODE)
set wires $::env(HOLD_WIRES)
set table $::env(HOLD_OUT)
if {$mode ni {func shift capture}} { error "HOLD_MODE $mode: not a mode" }
if {$wires ni {global extracted}} { error "HOLD_WIRES $wires: global or extracted" }
set inputs [list $::env(HOLD_ODB) $::env(HOLD_LIST)]
if {$wires eq "extracted"} { lappend inputs $::env(HOLD_SPEF) }
foreach file $inputs {
  if {![file isfile $file]} { error "$file: no such file" }
}

# reports beside the table
# The global route writes its congestion report under $out, which must not
# be the folder of a layout that is being built, so $out moves here.
set out [file rootname $table]
file mkdir $out/reports

# port budget anchors
# Each budget counts from the register nearest the mean clock arrival, which
# is picked when the mode is read. The ECO stage reads the mode before its
# extracted wires, so that pick is logged here beside the one the wires give.
proc anchors {when} {
  foreach clock [get_clocks -quiet {mesh_clk link_clk fab_clk scan_clk}] {
    set pin [lindex [at_mean_arrival [get_name $clock]] 3]
    puts "anchor [get_name $clock] $when: [expr {$pin eq "" ? "none" : [get_full_name $pin]}]"
  }
}

# parasitics as the stages that repair on them
read_db $::env(HOLD_ODB)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
if {$wires eq "global"} {
  set_wire_rc -clock -layers {M6 M5}
  route_globally
  read_mode $mode
  anchors "on global routes"
} else {
  read_mode $mode
  anchors "as read"
  read_spef $::env(HOLD_SPEF)

  # Outputs that drive no net (unused SRAM read bits, adder carries) have no
  # parasitics. A SPEF of another netlist leaves most drivers bare, so more
  # than 1% of the nets stops the session.
  with_output_to_variable annotation { report_parasitic_annotation }
  puts -nonewline $annotation
  if {![regexp {Found (\d+) unannotated} $annotation -> bare] || ![regexp {Found (\d+) partially} $annotation -> partial]} {
    error "no parasitic annotation count"
  }
  if {$bare > 0.01 * [llength [get_nets *]] || $partial > 0} {
    error "$::env(HOLD_SPEF): $bare drivers without parasitics, $partial in part"
  }
  anchors "on extracted wires"
}

# worst hold path at FF to every endpoint
proc worst_ends {args} {
  set worst {}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 10000000 -endpoint_path_count 1 {*}$args] {
    set endpoint [get_property $path endpoint]
    set name [get_full_name $endpoint]
    set slack [get_property $path slack]
    if {[dict exists $worst $name] && [lindex [dict get $worst $name] 0] <= $slack} continue
    set master [expr {[get_property $endpoint is_port] ? "-" : [get_property [get_property $endpoint instance] ref_name]}]
    dict set worst $name [list $slack $master [get_full_name [get_property $path startpoint]]]
  }
  return $worst
}
set ends [worst_ends]
if {![dict size $ends]} { error "$mode: no timed endpoint" }

# ends behind the hold buffers of the mode's global-route stage
set buffers [split [string trim [read [open $::env(HOLD_LIST)]]] "\n"]
set buffer_pins {}
foreach name $buffers {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} { error "$name: hold buffer not in $::env(HOLD_ODB)" }
  lappend buffer_pins {*}[get_pins -of_objects $cell -filter "direction == input"]
}
set padded {}
if {[llength $buffer_pins]} {
  set padded [worst_ends -through $buffer_pins]
}

set report [open $table w]
puts $report "# $mode, $::env(HOLD_ODB) [expr {$wires eq "global" ? "on global routes" : "with $::env(HOLD_SPEF)"}]"
puts $report [join {endpoint master startpoint slack padded} "\t"]
dict for {name row} $ends {
  lassign $row slack master startpoint
  set through [expr {[dict exists $padded $name] ? [format %.3f [lindex [dict get $padded $name] 0]] : "-"}]
  puts $report [join [list $name $master $startpoint [format %.3f $slack] $through] "\t"]
}
puts $report "# [dict size $ends] endpoints"
close $report
set worst [tcl::mathfunc::min {*}[lmap row [dict values $ends] { lindex $row 0 }]]
puts "$mode on $wires wires: [dict size $ends] endpoints, worst [format %.1f $worst] ps, [dict size $padded] behind [llength $buffers] hold buffers"
