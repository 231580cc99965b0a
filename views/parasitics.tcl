set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(FLOW_DIR)
set_thread_count 4

read_db $out/final/dvmp.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/views/dvmp.spef
