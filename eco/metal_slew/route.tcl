# Metal-only slew ECO, step 2: route the changed nets

source eco/eco.tcl
source eco/port_slew/edges.tcl

set slew_threshold 280.0
eco_detailed_route $build 1_connect
set block [eco_read $build/1_connect_routed.odb {slow SS typ TT fast FF}]

# Write the database before extraction, which drops the router's patches.
set final $build/final
eco_write $final 6_final
eco_extract $final 6_final

# Report slew, edges and slack on the new wires.
set left [slow_nets $slew_threshold]
note "after the ECO: [llength $left] nets over $slew_threshold ps; [sta::max_slew_violation_count] pins over their Liberty limit"
foreach entry $left {
  lassign $entry net worst
  note [format "  left over the threshold: %s, %.1f ps" [$net getName] $worst]
}
report_edges [port_edges] 100.0 "SS, TT and FF: "
source flow/report.tcl
report_stage 6_final
save_picture $final/6_final.png
