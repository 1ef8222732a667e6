# Timing model of the final block at one corner

source flow/fea.tcl
set corner $::env(CORNER)

# Load this corner alone
# With several corners loaded, the fast model gets the slow corner's
# clock-to-output.
read_libraries [list $corner $corner]
read_db $build/6_final.odb

# Read the constraints ahead of the wires
# A load or driver set after read_spef is timed wrongly until the SPEF is
# read again.
read_sdc $build/views/fea_model.sdc
read_spef $build/views/fea_$corner.spef

write_timing_model -library_name fea_$corner -cell_name fea $build/views/fea_$corner.lib
note "wrote $build/views/fea_$corner.lib"
