# Second timing ECO round
# The first round's new cells and routes move some slack, which only a
# fresh extraction shows, so the same repair runs once more on its result.
set eco_from 6_eco
set eco_to 6_eco2
set eco_script flow/6_eco2.tcl
source flow/6_eco.tcl
