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

global_placement -timing_driven -density 0.65

save_stage 4_place
