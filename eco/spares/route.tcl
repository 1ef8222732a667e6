# Spare cells, step 2: route the tie nets

source eco/eco.tcl

eco_detailed_route $build 1_place
