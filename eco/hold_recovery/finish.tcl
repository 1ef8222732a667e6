# Hold recovery ECO, step 5: fill, write, extract and report the final database

source eco/eco.tcl
source eco/port_slew/edges.tcl

set slew_threshold 280.0
set block [eco_read $build/2_repair_routed.odb {slow SS typ TT fast FF}]
source eco/hold_recovery/constraints.tcl
eco_fill

# Write the database before extraction, which drops the router's patches.
set final $build/final
eco_write $final 6_final
eco_extract $final 6_final

# Hold at each corner and setup at SS over the endpoints of the
# restitched links
set si_pins [get_pins -hierarchical */SI]
foreach {delay corner} {min slow min typ min fast max slow} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -to $si_pins -group_path_count 1 \
    -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no timed path into a scan input at $corner"
  }
  note [format "scan inputs, %s at %s: worst slack %.1f ps at %s" $delay $corner \
    [get_property [lindex $paths 0] slack] [get_full_name [get_property [lindex $paths 0] endpoint]]]
}

# Slew, port edges and the stage report
set left [slow_nets $slew_threshold]
note "after the ECO: [llength $left] nets over $slew_threshold ps; [sta::max_slew_violation_count] pins over their Liberty limit"
foreach entry $left {
  lassign $entry net worst
  note [format "  left over the threshold: %s, %.1f ps" [$net getName] $worst]
}
set over_liberty [sta::max_slew_violation_count]
if {[llength $left] > 0 || $over_liberty > 0} {
  error "[llength $left] nets over $slew_threshold ps and $over_liberty pins over their Liberty limit"
}
if {[report_edges [port_edges] 100.0 "SS, TT and FF: "] > 0} {
  error "output port edges over 100 ps"
}
note "test inputs settle at SS [format "%.1f ps after a change, at %s" {*}[test_settle]]"
source flow/report.tcl
report_stage 6_final
save_picture $final/6_final.png
