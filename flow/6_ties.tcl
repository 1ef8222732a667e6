# Tie cells shared by near loads

# The timing ECO gives every load of a shared tie cell a tie cell of its
# own (repair_tie_fanout, 786 loads in run r36), since synthesis left
# single tie cells with up to 156 loads spread over a bank. A tie cell's
# output never switches, and one beside a few loads within a few um keeps
# its wires short. This stage lets one tie cell serve the loads of the
# tie cells of the same master within tie_radius of it, up to tie_loads
# loads, removes the others and routes the changed nets. Spare clusters'
# tie cells and tie cells on a port are left as they are.

source flow/fea.tcl
source flow/eco_route.tcl

set tie_radius 3.0
set tie_loads 4

read_libraries
read_db $build/6_slew.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set radius [expr {round($tie_radius * $dbu)}]

# Tie cells with their output net and loads, sorted by x
set ties {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^TIE(HI|LO)x1_ASAP7_75t_} $master -> kind] || [string match spare_* [$inst getName]]} continue
  set output [$inst findITerm [string index $kind 0]]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    error "tie cell [$inst getName] has no output net"
  }
  set net [$output getNet]
  if {[llength [$net getBTerms]] > 0} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [$inst getLocation] x y
  lappend ties [list $x $y $inst $master $net $loads [$inst getName]]
}
set ties [lsort -integer -index 0 $ties]
note "[llength $ties] tie cells outside the spare clusters"

set before [eco_snapshot]
global_route -start_incremental
set merged 0
set moved_loads 0
set taken [dict create]
set count [llength $ties]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $ties $i] kx ky keeper master knet kloads kname
  if {[dict exists $taken $kname]} continue
  set total [llength $kloads]
  for {set j [expr {$i + 1}]} {$j < $count && $total < $tie_loads} {incr j} {
    lassign [lindex $ties $j] x y inst other net loads name
    if {$x - $kx > $radius} break
    if {$other ne $master || [dict exists $taken $name]} continue
    if {abs($x - $kx) + abs($y - $ky) > $radius || $total + [llength $loads] > $tie_loads} continue
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $knet
      incr moved_loads
    }
    incr total [llength $loads]
    dict set taken $name 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr merged
  }
}
lassign [eco_unroute_changed $before] changed changed_nets
global_route -end_incremental
connect_supplies
note "$merged tie cells removed, their $moved_loads loads moved to a tie cell within $tie_radius um; $changed_nets nets lost their wires"

# No tie cell kept may serve more than tie_loads loads, or more than it had.
foreach entry $ties {
  lassign $entry - - inst - net loads name
  if {[dict exists $taken $name]} continue
  set now 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr now }
  }
  if {$now > max($tie_loads, [llength $loads])} {
    error "tie cell $name now has $now loads"
  }
}

save_stage 6_ties_merged
eco_route 6_ties_merged
file copy -force $build/6_ties_merged_routed.odb $build/6_ties.odb
