source flow/platform.tcl
read_stage 3_scan
read_sdc constraints/func.sdc
source $platform/setRC.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHL* DLL* ICG*}

# clock controllers
# Each controller is fenced at the pin of its clock, so that every tree starts
# where its clock enters: mesh at the north middle, link at the south middle
# between the FIFO groups, fabric on the west beside its clock pin.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set fence_width 6.48
set fence_height 2.16
foreach {domain port} {mesh mesh_clk link link_clk fab fab_clk} {
  set pin [[$block findBTerm $port] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  set left [expr {max([$core xMin] / double($dbu), min($x - $fence_width / 2, [$core xMax] / double($dbu) - $fence_width))}]
  set bottom [expr {max([$core yMin] / double($dbu), min($y - $fence_height / 2, [$core yMax] / double($dbu) - $fence_height))}]
  set region [odb::dbRegion_create $block occ_$domain]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round(($left + $fence_width) * $dbu)}] [expr {round(($bottom + $fence_height) * $dbu)}]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match u_occ_$domain.* [$inst getName]]} {
      $region addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "no cells of u_occ_$domain"
  }
}

# SRAM wrappers
# The cells of each SRAM wrapper are fenced in a strip in front of the macro's
# pins, beyond its 2 um halo, at most half full. Left free, the write registers
# of a macro whose writers lie on both sides were placed behind it as often as
# in front, away from its pins.
set halo 2.2
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  set prefix [string range [$sram getName] 0 end-[string length .u_macro]]
  set members {}
  set area 0
  foreach inst [$block getInsts] {
    if {$inst eq $sram || ![string equal -length [string length $prefix.] $prefix. [$inst getName]]} continue
    lappend members $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  if {![llength $members]} {
    error "no wrapper cells of [$sram getName]"
  }
  set shape [$sram getBBox]
  set width [expr {max(2.0 * $dbu, 2 * $area / [$shape getDY])}]
  if {[$sram getOrient] eq "MY"} {
    set left [expr {[$shape xMax] + $halo * $dbu}]
  } else {
    set left [expr {[$shape xMin] - $halo * $dbu - $width}]
  }
  set region [odb::dbRegion_create $block wrapper_[llength [$block getRegions]]]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($left)}] [$shape yMin] [expr {round($left + $width)}] [$shape yMax]
  foreach inst $members {
    $region addInst $inst
  }
  puts [format "wrapper fence %s: %d cells, %.2f um wide" $prefix [llength $members] [expr {$width / $dbu}]]
}

global_placement -timing_driven -density 0.65

save_stage 4_place
