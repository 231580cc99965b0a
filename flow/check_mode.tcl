set fast_corner 1
source flow/platform.tcl
source flow/modes.tcl
read_stage $::env(CHECK_STAGE)
source $platform/setRC.tcl
set_wire_rc -clock -layers {M6 M5}
set_routing_layers -signal M2-M7 -clock M5-M7
parasitics
read_mode $::env(CHECK_MODE)
report_mode $::env(CHECK_STAGE)_check_$::env(CHECK_MODE)
