# Settling time of the test inputs on a routed database

source eco/eco.tcl

set block [eco_read $::env(DB)]
eco_extract [file dirname $::env(DB)] [file rootname [file tail $::env(DB)]]
lassign [test_settle] arrival endpoint
note [format "test inputs settle at SS %.1f ps after a change, at %s" $arrival $endpoint]

# The flow's own 1 ns bound on the same paths
set misses [find_timing_paths -path_delay max -corner slow -from [get_ports {scan_en test_mode}] \
  -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
set worst 0.0
foreach path $misses {
  set worst [expr {min($worst, [get_property $path slack])}]
}
note [format "the flow's 1 ns bound on them: %d endpoints miss, worst %.1f ps" [llength $misses] $worst]
