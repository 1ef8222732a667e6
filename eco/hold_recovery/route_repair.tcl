# Hold recovery ECO, step 4: route the nets of the hold repair

source eco/eco.tcl

eco_detailed_route $build 2_repair
