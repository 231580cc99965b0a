source flow/platform.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
read_verilog $::env(NETLIST)
link_design dvmp
read_sdc constraints/func.sdc
source $platform/setRC.tcl

# area of this netlist
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $size}]
  } else {
    set cell_area [expr {$cell_area + $size}]
  }
}

# outline
# The core corner sits 2.16 um in, a step that both the rows (0.27 um) and the
# M4 pin tracks (0.048 um) share.
source flow/outline.tcl
set design $::env(DESIGN)
if {[dict exists $fixed_cores $design]} {
  lassign [dict get $fixed_cores $design] core_width core_height
  set outline fixed
} else {
  lassign [derived_core [expr {$cell_area + $sram_area}]] core_width core_height
  set outline derived
}
set margin $core_margin
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set report [open $out/reports/floorplan.txt w]
puts $report [format "cell_area_um2 %.1f\nsram_area_um2 %.1f\ncore_width_um %.3f\ncore_height_um %.3f\noutline %s" \
  $cell_area $sram_area $core_width $core_height $outline]
close $report

source flow/macros.tcl
source flow/pins.tcl

save_stage 1_floorplan
