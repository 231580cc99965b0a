set platform $::env(FLOW_HOME)/platforms/asap7
set def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$::env(FLOW_DIR)/placed.def"}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "runs/placed.png"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46 fakeram_256x128} {
  read_lef $platform/lef/$master.lef
}
read_def $def

# SRAMs and pins over the placement density, without the supply grid, or the
# signal wires of a routed design
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
set resolution 0.3
if {[info exists ::env(PICTURE_DEF)]} {
  set resolution 0.5
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Instances/Physical/*" visible false
} else {
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}
# Offscreen there is no window to fit, so the picture names its area and scale.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -resolution $resolution -area $area [file normalize $picture]
