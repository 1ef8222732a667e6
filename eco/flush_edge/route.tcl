# Flush edge ECO, step 2: route the changed nets

source eco/eco.tcl

eco_detailed_route $build 1_connect
