set fast_corner 1
source flow/platform.tcl
read_stage $::env(EXTRACT_STAGE)
source $platform/setRC.tcl

# parasitics of a routed stage
# Extraction runs in a session of its own and writes no database, because it
# drops the router's patches from the design that it reads.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$::env(EXTRACT_STAGE).spef
