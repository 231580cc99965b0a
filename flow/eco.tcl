set fast_corner 1
source flow/platform.tcl
source flow/modes.tcl
set mode $::env(ECO_MODE)
set from $::env(ECO_FROM)
set stage $::env(ECO_STAGE)
read_stage $from
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHL* DLL* ICG* SDF* DFF*}
set block [ord::get_db_block]

# timing on the extracted wires
read_mode $mode
read_spef $out/$from.spef
report_mode ${stage}_before
set setup_slack [worst_slack max]
set hold_slack [worst_slack min]

# nothing missed
# The routed database goes on unchanged, since writing it again after this
# session's edits would be the only reason to route.
if {$setup_slack >= 0 && $hold_slack >= 0} {
  foreach extension {odb def} {
    file copy -force $out/$from.$extension $out/$stage.$extension
    file mtime $out/$stage.$extension [clock seconds]
  }
  exit
}

# cells as routed
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [[$inst getMaster] getName]
}

# repair of the misses alone
# Cells are sized and buffers added, but no cell is moved for timing and the
# clock tree stays as it was routed.
remove_fillers
global_route -start_incremental
if {$setup_slack < 0} {
  repair_timing -setup -setup_margin 0 -skip_size_down -skip_cell_moves -skip_last_gasp
}
if {$hold_slack < 0} {
  repair_timing -hold -hold_margin 2 -hold_missed_only
}

# legalize new and resized cells only
# Every other cell is locked, so that no routed pin moves under the wires of
# its neighbours.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name]} continue
  if {[dict get $routed $name] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# wires of the changed nets
detailed_route -bottom_routing_layer M1 -top_routing_layer M7 \
  -output_drc $out/reports/${stage}_drc.rpt
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

save_stage $stage
