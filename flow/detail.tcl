set fast_corner 1
source flow/platform.tcl
source flow/modes.tcl
read_stage 7_shift_global
source $platform/setRC.tcl
set_wire_rc -clock -layers {M6 M5}

set_routing_layers -signal M2-M7 -clock M5-M7

# markers of an earlier route of this stage
# The router can stop with a marker or two at a crowded pin: on run O an
# open scan enable pin of a FIFO data flop and a cut spacing marker, where run
# N's placement routed clean. The cells with a pin on a marked net within 2 um
# of the marker then move four sites aside, and the stage routes again.
proc route_markers {file} {
  set markers {}
  set nets {}
  foreach line [split [read [open $file]] "\n"] {
    if {[regexp {srcs:(.*)} $line -> sources]} {
      set nets [regsub -all {net:} [string trim $sources] {}]
    } elseif {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x1 y1 x2 y2]} {
      lappend markers [list $nets $x1 $y1 $x2 $y2]
    }
  }
  return $markers
}

if {[info exists ::env(ROUTE_MARKERS)]} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set near [expr {2.0 * $dbu}]
  set moved {}
  foreach marker [route_markers $::env(ROUTE_MARKERS)] {
    lassign $marker nets x1 y1 x2 y2
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL" || $net eq ""} continue
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[[$inst getMaster] isBlock] || [$inst isFixed] || [$inst getName] in $moved} continue
        set box [$inst getBBox]
        if {[$box xMax] < $x1 * $dbu - $near || [$box xMin] > $x2 * $dbu + $near} continue
        if {[$box yMax] < $y1 * $dbu - $near || [$box yMin] > $y2 * $dbu + $near} continue
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 4 * 54}] $y
        lappend moved [$inst getName]
      }
    }
  }
  puts "moved [llength $moved] cells off the markers of the earlier route: $moved"
  detailed_placement
}

route_globally

# detailed route
# Signal wires start at M2, as the platform's own flow routes. With M1 open,
# the router joined two M2 pieces of a net by a short M1 stub between two
# VIA12s across a cell pin's narrow M1 finger; over the cell's V0 that breaks
# rule V0.M1.AUX.3 (one marker in runs F, L and M, two in run T).
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $out/reports/route_drc.rpt
check_antennas -report_file $out/reports/antenna.txt

# fill
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

save_stage 7_route
