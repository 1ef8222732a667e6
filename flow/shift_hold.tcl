# Shift-mode hold at the capture flops

source flow/fea.tcl

# Load the fast corner alone, as sign-off times it
read_libraries {fast FF}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc constraints/fea_shift.sdc
set_propagated_clock [all_clocks]
set_resistances
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Write the worst hold slack of each lane's capture flops
set worst [dict create]
foreach path [find_timing_paths -path_delay min -from [get_ports {rxa_data* rxb_data*}] \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set start [get_full_name [get_property $path startpoint]]
  if {![regexp {^rx([ab])_data\[(\d+)\]$} $start -> quad bit]} continue
  set lane [string toupper $quad][expr {$bit / 80}]
  set slack [get_property $path slack]
  if {![dict exists $worst $lane] || $slack < [dict get $worst $lane]} {
    dict set worst $lane $slack
  }
}
if {[dict size $worst] != 8} {
  error "hold paths found for [dict size $worst] receive lanes, not 8"
}
set out [open $::env(OUT) w]
foreach lane [lsort [dict keys $worst]] {
  puts $out "$lane [format %.1f [dict get $worst $lane]]"
  note "shift hold at FF, lane $lane: [format %.1f [dict get $worst $lane]] ps"
}
close $out
