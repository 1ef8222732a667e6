# Hold slack of the step's own timing against sign-off's

# SETUP=own: the repair's view of DB (both corners loaded, the flow's
# constraints, the step's own extraction), written to OUT.
# SETUP=signoff: FF alone with the functional mode's files and sign-off's
# parasitics in SPEF, compared endpoint by endpoint with OWN.
source eco/eco.tcl

set setup $::env(SETUP)
set db $::env(DB)
if {$setup eq "own"} {
  set block [eco_read $db]
  eco_extract [file dirname $db] [file rootname [file tail $db]]
  set corner fast
} else {
  read_libraries {fast FF}
  read_db $db
  set ::clock_tree_built 1
  read_sdc constraints/fea_func.sdc
  read_sdc eco/port_slew/port_slew.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
  set corner fast
}

# Worst hold slack at FF of every endpoint within 100 ps of failing
set slacks {}
foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 100] {
  dict set slacks [get_full_name [get_property $end endpoint]] [get_property $end slack]
}
note "$setup: [dict size $slacks] endpoints within 100 ps of a hold miss at FF"

if {$setup eq "own"} {
  set file [open $::env(OUT) w]
  dict for {pin slack} $slacks {
    puts $file "$pin $slack"
  }
  close $file
  exit
}

# Compare: own minus sign-off, over the endpoints that both list
set file [open $::env(OWN)]
set own {}
foreach line [split [string trim [read $file]] \n] {
  dict set own [lindex $line 0] [lindex $line 1]
}
close $file
set differences {}
dict for {pin slack} $slacks {
  if {[dict exists $own $pin]} {
    lappend differences [list [expr {[dict get $own $pin] - $slack}] $pin $slack]
  }
}
if {[llength $differences] == 0} {
  error "no endpoint in both lists"
}
set differences [lsort -real -index 0 $differences]
set count [llength $differences]
foreach fraction {0.0 0.01 0.5 0.99 0.999 1.0} {
  set at [expr {min($count - 1, int($fraction * $count))}]
  note [format "own minus sign-off, %5.1f%% point: %+6.2f ps" [expr {$fraction * 100}] [lindex $differences $at 0]]
}
set ports 0
set pins 0
foreach entry $differences {
  lassign $entry difference pin
  if {abs($difference) > 0.01} {
    if {[string first / $pin] < 0} {
      incr ports
    } else {
      incr pins
    }
  }
}
note "endpoints that differ by more than 0.01 ps: $ports output ports, $pins cell pins"
note "most optimistic own figures:"
foreach entry [lrange [lsort -real -decreasing -index 0 $differences] 0 9] {
  lassign $entry difference pin slack
  note [format "  %+6.2f ps at %s (sign-off %.2f ps)" $difference $pin $slack]
}
note "$count endpoints compared"
