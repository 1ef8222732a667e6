# Metal-only slew ECO, step 1: connect spare buffers

source eco/eco.tcl

set base $::env(BASE)
set slew_threshold 280.0
set block [eco_read $base/6_final.odb {slow SS typ TT fast FF}]
eco_extract $base 6_final
set dbu [$block getDbUnitsPerMicron]

# Find the nets over the slew stage's threshold.
set nets [slow_nets $slew_threshold]
note "[llength $nets] nets over $slew_threshold ps at a load pin at SS, TT or FF"
if {[llength $nets] == 0} {
  error "no net over $slew_threshold ps: the step has nothing to mend"
}

# Spare buffers whose input is still tied, the strongest first
proc free_buffers {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx(\d+)} $master -> drive]} continue
    set input [[$inst findITerm A] getNet]
    if {$input ne "NULL" && [string match spare_*_low [$input getName]]} {
      lappend found [list $inst $drive]
    }
  }
  return [lmap entry [lsort -integer -decreasing -index 1 $found] {lindex $entry 0}]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc place_of {iterm} {
  lassign [$iterm getAvgXY] - x y
  return [list $x $y]
}

# Reconnect an instance pin, even on a cell that is kept from repair
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  set old_kept 0
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
}

global_route -start_incremental
set mended 0
foreach entry $nets {
  lassign $entry net worst
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [$net getSigType] eq "CLOCK"} {
    error "[$net getName] ([format %.1f $worst] ps) has no cell driver or is a clock net"
  }
  set source [place_of $driver]

  # The spare that takes the most even share of the loads: those nearer
  # to it than to the driver
  set best ""
  set best_score 0
  foreach spare [free_buffers] {
    set at [place_of [$spare findITerm A]]
    set moved {}
    foreach load $loads {
      set here [place_of $load]
      if {[distance $here $at] < [distance $here $source]} {
        lappend moved $load
      }
    }
    set score [expr {min([llength $moved], [llength $loads] - [llength $moved])}]
    if {$score > $best_score} {
      set best_score $score
      set best [list $spare $moved]
    }
  }
  if {$best eq ""} {
    error "[$net getName]: no free spare buffer takes part of its [llength $loads] loads"
  }
  lassign $best spare moved

  # Rewire: the spare's input joins the net and its output drives the
  # moved loads. The tie net loses a pin, so its wires come off too.
  set tie [[$spare findITerm A] getNet]
  reconnect [$spare findITerm A] $net
  set branch [odb::dbNet_create $block metal_slew_[$net getName]]
  reconnect [$spare findITerm Y] $branch
  foreach load $moved {
    reconnect $load $branch
  }
  foreach changed [list $net $tie] {
    if {[$changed getWire] ne "NULL"} {
      odb::dbWire_destroy [$changed getWire]
    }
  }
  lassign [place_of [$spare findITerm A]] sx sy
  note [format "%s: %.1f ps; spare %s (%s) at (%.1f, %.1f) um takes %d of its %d loads onto %s" \
    [$net getName] $worst [$spare getName] [[$spare getMaster] getName] \
    [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}] [llength $moved] [llength $loads] [$branch getName]]
  incr mended
}
global_route -end_incremental
note "$mended nets mended with spare buffers in metal only"
save_stage 1_connect
