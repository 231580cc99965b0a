source flow/platform.tcl
read_stage 3_scan
read_sdc constraints/func.sdc
source $platform/setRC.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHL* DLL* ICG*}

global_placement -timing_driven -density 0.65

save_stage 4_place
