set fast_corner 1
source flow/platform.tcl
source flow/modes.tcl
set mode $::env(REPAIR_MODE)
set stage $::env(REPAIR_STAGE)
read_stage $::env(REPAIR_FROM)
source $platform/setRC.tcl
set_wire_rc -clock -layers {M6 M5}
set_routing_layers -signal M2-M7 -clock M5-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHL* DLL* ICG* SDF* DFF*}
parasitics
read_mode $mode

# what this mode misses
report_mode ${stage}_before

# repair of the misses alone
# In capture mode the scan-mode reset path (mesh_rst_n to the tracker and
# target queues) runs through buffer chains that func repair built while case
# analysis held the path off, and only rebuffering mends them, which the
# few-cell repair does not do. No cell is sized down, so that func mode keeps
# the slack that its own stage gave it.
if {[info exists ::env(ON_GLOBAL_ROUTES)]} {
  global_route -start_incremental
}
if {[worst_slack max] < 0} {
  repair_timing -setup -setup_margin 0 -skip_size_down
}
# On global routes the margin is that of the func stage on them (flow/route.tcl).
set hold_margin [expr {[info exists ::env(ON_GLOBAL_ROUTES)] ? 3 : 5}]
if {[worst_slack min] < 0} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}
detailed_placement
global_connect
check_placement
if {[info exists ::env(ON_GLOBAL_ROUTES)]} {
  global_route -end_incremental
}

parasitics
report_mode ${stage}_after
report_design_area > $out/reports/${stage}_area.txt

save_stage $stage
