# pin sides
# Mesh ports on the north edge, link ports on the south edge, and AHB-Lite,
# test and fabric clock on the west edge above the port 0 replay buffer. Each
# reset sits with its domain, and the two fast clocks at the middle of their
# edges, next to their controllers.
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set west_bottom [expr {$core_bottom + $replay_height + 4.0}]

proc ports {pattern} {
  set found {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$term getName]]} {
      lappend found [$term getName]
    }
  }
  if {![llength $found]} {
    error "no port matches $pattern"
  }
  return $found
}

set_io_pin_constraint -pin_names mesh_clk -region top:[expr {$middle - 1}]-[expr {$middle + 1}]
set_io_pin_constraint -pin_names link_clk -region bottom:[expr {$middle - 1}]-[expr {$middle + 1}]

# mesh ports between the payload macros, over the ingress that writes both
# Left free along the edge, they can spread past a payload macro. The ingress
# then follows them, and the write registers of the payload and sent mask
# macros end up behind those macros, away from their pins.
set payload_edges [lmap payload [srams fakeram_256x64] {
  set shape [$payload getBBox]
  list [expr {[$shape xMin] / double($dbu)}] [expr {[$shape xMax] / double($dbu)}]
}]
lassign [lsort -real -index 0 $payload_edges] west_payload east_payload
set_io_pin_constraint -pin_names [ports {^mesh_(req|rsp)}] \
  -region top:[expr {[lindex $west_payload 1] + 2}]-[expr {[lindex $east_payload 0] - 2}]
set_io_pin_constraint -pin_names mesh_rst_n -region top:*
set_io_pin_constraint -pin_names [ports {^link([01]_|_rst)}] -region bottom:*
set_io_pin_constraint -pin_names [ports {^(ahb_|scan_|test_|fab_)}] \
  -region left:$west_bottom-[expr {$die_top - 2}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2
