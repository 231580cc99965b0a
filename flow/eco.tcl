set fast_corner 1
source flow/platform.tcl
source flow/modes.tcl
read_stage 7_route
source $platform/setRC.tcl
read_mode func
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M5-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHL* DLL* ICG* SDF* DFF*}

# timing on the routed wires
proc extract {name} {
  global platform out
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$name.spef
  read_spef $out/$name.spef
  report_mode ${name}_func
}
extract eco_before

# func repair
# Capture and shift are left to sign-off here, because the combined session
# of all three modes padded hold far beyond what each mode alone misses.
# Cells that repair adds or resizes are routed again, with the markers that
# detailed routing left, and the other wires stay.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M1 -top_routing_layer M7 \
  -output_drc $out/reports/eco_drc.rpt
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# final views
# They are written ahead of the extraction, which drops the router's patches.
file mkdir $out/final
write_db $out/final/dvmp.odb
write_def $out/final/dvmp.def
write_verilog $out/final/dvmp.v

extract eco_after
