# Extracted wires of the final block at one corner

source flow/fea.tcl
set corner $::env(CORNER)
read_libraries [list $corner $corner]
read_db $build/6_final.odb
set_resistances

# Extract with the via resistances of set_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $build/views
write_spef $build/views/fea_$corner.spef
note "wrote $build/views/fea_$corner.spef"
