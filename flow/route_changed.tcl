# Detailed route of the nets without wires, every other wire kept
#
# Runs in a session of its own on $BUILD/$STAGE.odb and writes
# $BUILD/${STAGE}_routed.odb. The nets named in $UNROUTE (one a line, if
# the file exists) lose their wires first. A pin without an access point
# (DRT-1231) stops the route; the session then names the pin and its net
# and fails, and the caller starts another session with that net added.

source flow/fea.tcl
read_db $build/$::env(STAGE).odb
set block [ord::get_db_block]

if {[file exists $::env(UNROUTE)]} {
  set file [open $::env(UNROUTE)]
  foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name to unroute"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    note "wires of $name taken off"
  }
  close $file
}

set open 0
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr open } else { incr routed }
}
note "$open nets to route, $routed keep their wires"

set_routing_layers -signal $signal_layers -clock $clock_layers
set report $build/reports/$::env(STAGE)_drc.rpt
file delete $report
set start [clock seconds]
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $report -drc_report_iter_step 5 -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
  foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "DRT-1231 at $pin, which is on no net of the database"
    }
    note "no access point at $pin on net [[$iterm getNet] getName]"
  }
  error "detailed route failed: $message"
}
set markers 0
if {[file exists $report]} {
  set file [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
note "detailed routing left $markers markers in [expr {([clock seconds] - $start) / 60}] min"
if {$markers > 0} {
  error "the detailed route left $markers markers ($report)"
}
write_db $build/$::env(STAGE)_routed.odb
