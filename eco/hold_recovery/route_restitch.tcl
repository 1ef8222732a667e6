# Hold recovery ECO, step 2: route the restitched nets

source eco/eco.tcl

eco_detailed_route $build 1_restitch
