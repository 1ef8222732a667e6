# Global routing

source flow/fea.tcl
source flow/band.tcl
load_stage 4_spares

# Run a routing command and print the overflow it ends with.
proc route_and_count {label args} {
  utl::teeStringBegin
  {*}$args
  set messages [utl::teeStringEnd]
  set overflow unknown
  foreach line [split $messages \n] {
    if {[regexp {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical total]} {
      set overflow $total
    }
  }
  note "$label: overflow $overflow"
}

# Route signals on M2 to M7 and clocks on M4 to M7
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
pin_access
file mkdir $build/reports
route_and_count "global route" global_route -congestion_iterations 100 \
  -congestion_report_file $build/reports/5_grt_congestion.rpt -verbose

# Repair on the routed wires
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
route_and_count "after design repair" global_route -end_incremental \
  -congestion_report_file $build/reports/5_grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
keep_feedthrough_in_band
global_route -start_incremental
detailed_placement
route_and_count "after timing repair" global_route -end_incremental \
  -congestion_report_file $build/reports/5_grt_congestion_timing.rpt
check_placement -verbose
connect_supplies

# Report
estimate_parasitics -global_routing
source flow/report.tcl
report_stage 5_grt

save_stage 5_grt
