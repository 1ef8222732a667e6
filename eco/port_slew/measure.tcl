# Output port edges of a routed database at one corner, on its extracted
# wires with the func constraints' 10 fF load: one line a port group.
# DB names the database and CORNER the corner (SS, TT or FF).

source flow/fea.tcl
source eco/port_slew/edges.tcl
set corner $::env(CORNER)
set names {SS slow TT typ FF fast}
if {![dict exists $names $corner]} {
  error "unknown corner $corner: SS, TT or FF"
}
# One corner a session, as sign-off times them
read_libraries [list [dict get $names $corner] $corner]
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc constraints/fea_func.sdc
set_propagated_clock [all_clocks]
set_resistances
stage_parasitics
set over [report_edges [port_edges] 100.0 "$corner "]
note "$corner: $over output ports over 100 ps in $::env(DB)"

# Every cell pin against the slew stage's threshold of 280 ps (flow/6_slew.tcl)
set_max_transition 280 [current_design]
set over_threshold [sta::max_slew_violation_count]
note [format "%s: %d pins over 280 ps; worst slew slack against it %.1f ps" $corner $over_threshold \
  [sta::max_slew_check_slack]]
