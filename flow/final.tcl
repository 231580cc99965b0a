source flow/platform.tcl
read_stage $::env(FINAL_FROM)

# final views
file mkdir $out/final
write_db $out/final/dvmp.odb
write_def $out/final/dvmp.def
write_verilog $out/final/dvmp.v
report_design_area > $out/reports/final_area.txt
