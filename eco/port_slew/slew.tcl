# Port slew ECO, step 3: slew on the new routes, and the final views
#
# Step 2 routes the whole block again, so a net that release 1.1's slew
# stage left under 280 ps can come out over it. In run r25 two did, at
# SS: bank_rd_data[349] (an INVx1 of bank 6's logic driving a load 92 um
# north in the core registers, 290.4 ps) and u_core_regs/_0122_ (an
# AO22x1 driving 91 um north, 289.1 ps), both under the libraries'
# 0.32 ns. Their drivers are weak and far from a load, and the wire is
# already routed. This step reads the extracted wires at SS, TT and FF
# and swaps the driver of every signal net with a load pin over the slew
# stage's threshold to the same cell in SLVT. Every flavour of a cell has
# the same footprint and pins, so the swap moves nothing and needs no
# new route, only a new GDS. A net whose driver has no faster flavour
# (already SLVT) would need a split and another full route; the step
# leaves it and prints it with every net still over the threshold, for
# the record. A clock net over the threshold stops the step.

source flow/fea.tcl
source eco/port_slew/edges.tcl

set slew_threshold 280.0
set corners {slow SS typ TT fast FF}
set final $build/final

read_libraries $corners
read_db $build/6_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_resistances
set block [ord::get_db_block]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Extract step 2's database in a session of its own (extraction drops the
# router's patches) and read its wires at each corner.
set spef $build/reports/6_final_slew.spef
file mkdir $build/reports
exec env BUILD=$build STAGE=6_final SPEF=$spef openroad -exit -no_init -threads $threads \
  flow/extract.tcl >@ stdout 2>@ stderr
foreach corner $::corner_names {
  read_spef -corner $corner $spef
}
file delete $spef

# Signal nets with a load pin over the threshold at any corner, as
# {net worst-slew} pairs
proc slow_nets {threshold} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst > $threshold} {
      if {[$net getSigType] eq "CLOCK"} {
        error "clock net [$net getName] has [format %.1f $worst] ps at a sink, over $threshold"
      }
      lappend found [list $net $worst]
    }
  }
  return $found
}

set nets [slow_nets $slew_threshold]
note "on step 2's routes: [llength $nets] nets over $slew_threshold ps at a load pin at SS, TT or FF"
foreach entry $nets {
  lassign $entry net worst
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} {
    error "[$net getName] ([format %.1f $worst] ps) has no cell driver"
  }
  set master [[$driver getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
    note [format "%s: %.1f ps at a load pin; its driver %s is %s, which has no faster flavour: left" \
      [$net getName] $worst [$driver getName] $master]
    continue
  }
  set faster [[ord::get_db] findMaster ${stem}SL]
  if {$faster eq "NULL"} {
    error "no master ${stem}SL for [$driver getName]"
  }
  $driver swapMaster $faster
  note [format "%s: %.1f ps at a load pin; its driver %s from %s to %s" \
    [$net getName] $worst [$driver getName] $master ${stem}SL]
}

set left [slow_nets $slew_threshold]
note "after the swaps: [llength $left] nets over $slew_threshold ps; [sta::max_slew_violation_count] pins over their Liberty limit"
foreach entry $left {
  lassign $entry net worst
  note [format "  left over the threshold: %s, %.1f ps" [$net getName] $worst]
}
if {[sta::max_slew_violation_count] > 0} {
  error "pins over their Liberty limit after the swaps"
}
report_edges [port_edges] 100.0 "SS, TT and FF: "

# The ECO's final database and its views
file mkdir $final
write_db $final/6_final.odb
write_def $final/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical] $final/6_final.v
write_sdc $final/6_final.sdc
note "wrote $final/6_final.odb and its DEF, netlist and SDC"
