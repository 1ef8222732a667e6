# Port slew ECO, step 2: detailed route, fill and the final views

source flow/fea.tcl
read_libraries {slow SS fast FF}
read_db $build/1_place.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_resistances
set block [ord::get_db_block]

# Route the whole block again on the global route's guides
# Routing only the changed nets stopped in its first pass, 7 minutes in,
# with DRT-1231 (no access point) at the scan enable pins of two untouched
# flops, u_quad_a/g_lane[2].u_rev/previous[43] and u_fifo_b/storage[26]:
# the first is where the timing ECO's partial routes of runs r20 and r21
# and the slew stage's first trial stopped. As those stages do, every
# signal wire is taken off and the block is routed as the routing stage
# routes it, on the guides of step 1's incremental global route.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
note "$unrouted nets unrouted, routing the whole block on its guides"
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build/reports
detailed_route -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1
set markers 0
if {[file exists $build/reports/route_drc.rpt]} {
  set file [open $build/reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
note "detailed routing left $markers markers"

# Fill every free site, as the flow's final stage does.
set fillers {}
foreach vt $vt_flavours {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_[string map {VT ""} $vt]
  }
}
filler_placement $fillers
check_placement -verbose
connect_supplies

# Write the database and its views before extraction, which drops the
# router's patches.
save_stage 6_final
write_def $build/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical] $build/6_final.v
write_sdc $build/6_final.sdc

# Report on the extracted wires
stage_parasitics
source flow/report.tcl
report_stage 6_final
source eco/port_slew/edges.tcl
report_edges [port_edges] 100.0 "extracted, SS and FF: "
save_picture $build/6_final.png
