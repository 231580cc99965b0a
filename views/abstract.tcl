set out $::env(FLOW_DIR)

read_db $out/final/dvmp.odb
write_abstract_lef -bloat_occupied_layers $out/views/dvmp.lef
