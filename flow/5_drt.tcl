# Detailed routing

source flow/fea.tcl
load_stage 5_grt

# Route on the global route's guides
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build/reports
detailed_route -output_drc $build/reports/5_drt_drc.rpt -drc_report_iter_step 5 -verbose 1

# Count the markers the router left.
set markers 0
if {[file exists $build/reports/5_drt_drc.rpt]} {
  set file [open $build/reports/5_drt_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
note "detailed routing left $markers markers"
connect_supplies

save_stage 5_drt
