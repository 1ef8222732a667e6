# Extraction of a routed stage

source flow/fea.tcl
read_libraries
read_db $build/$::env(STAGE).odb
set_resistances

# Write the extracted wires
# This runs in a session of its own because extraction drops the router's
# patches from the database, which must not be saved afterwards.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
note "extracted $::env(STAGE) into $::env(SPEF)"
