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

# timing on the extracted wires
# The limits stage reads func with scan_en and test_mode free. Every mode
# holds them constant, so the modes' own timing gives their trees no slew,
# while sign-off checks it. That stage repairs limits alone.
if {$mode eq "limits"} {
  read_mode func
  unset_case_analysis [get_ports {scan_en test_mode}]
} else {
  read_mode $mode
}
read_spef $out/$from.spef
report_mode ${stage}_before
report_check_types -max_slew -max_capacitance -violators > $out/reports/${stage}_limits.txt
set setup_slack [worst_slack max]
set hold_slack [worst_slack min]
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

# A stage whose hold is under 2 ps is repaired to 2 ps, since sign-off's
# hold at FF can read below this stage's.
set eco_hold_margin 2
if {$mode eq "limits"} {
  set misses $limit_misses
} else {
  set misses [expr {$setup_slack < 0 || $hold_slack < $eco_hold_margin || $limit_misses}]
}

# nothing missed
# The routed database goes on unchanged, since writing it again after this
# session's edits would be the only reason to route.
if {!$misses} {
  foreach extension {odb def} {
    file copy -force $out/$from.$extension $out/$stage.$extension
    file mtime $out/$stage.$extension [clock seconds]
  }
  exit
}

# repair on the routed design
# The router's own loop sizes and buffers, routes the changed nets, extracts
# again, and puts back the cells of any round whose routing leaves markers.
# A plain incremental route of such a repair left 6,500 spacing markers.
set eco_setup_margin [expr {$mode eq "limits" ? -1000 : 0}]
set eco_skip [expr {$mode eq "limits" ? "-skip_hold" : ""}]
remove_fillers
source $::env(ROUTED_REPAIR)
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
report_mode ${stage}_after
report_check_types -max_slew -max_capacitance -violators > $out/reports/${stage}_limits_after.txt

save_stage $stage
