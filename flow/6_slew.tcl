# Slew repair on the routed and extracted wires

# The timing ECO repairs slew before its reroute, with the wire load
# models that repair_design falls back on (EST-0027), so that it sees no
# routed wire. In run r23 one scan-enable net of quad A's lane 0, a
# BUFx24 driving 59 pins over a 25 x 17 um spread, came out of round 2's
# full reroute with 0.342 ns at FF and 0.322 ns at TT against the 0.32 ns
# limit: its 13 fF of wire had 2 to 3 kOhm of lower-metal resistance to
# the far pins, so the slew grew along the wire while the driver's own
# output slew was 12 ps. This stage reads the extracted wires at SS, TT
# and FF, and gives each net whose slew at a load pin is over
# slew_threshold at any corner a second buffer for the loads furthest from
# its driver, placed among them, and routes the changed nets. A split can
# leave a net over the threshold, so the stage looks again on the new
# wires, in a session of its own, and splits again, for at most four
# rounds; a net still over the threshold after the fourth stops the stage.

source flow/fea.tcl
source flow/eco_route.tcl

# 12.5% under the libraries' limit of 0.32 ns (ps, as the libraries state it)
set slew_limit 320.0
set slew_threshold 280.0
set split_cell BUFx16f_ASAP7_75t_L
set corners {slow SS typ TT fast FF}

# Round N reads round N-1's routed database, round 1 the ECO's.
set round [expr {[info exists ::env(SLEW_ROUND)] ? $::env(SLEW_ROUND) : 1}]
set max_rounds 4
set from [expr {$round == 1 ? "6_eco2" : "6_slew_[expr {$round - 1}]_routed"}]
read_libraries $corners
read_db $build/$from.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_resistances
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Extract the saved database in a session of its own (extraction drops the
# router's patches) and read its wires at each corner.
proc read_extracted {stage} {
  global build threads
  set spef $build/reports/${stage}_slew.spef
  exec env BUILD=$build STAGE=$stage SPEF=$spef openroad -exit -no_init -threads $threads \
    flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner $::corner_names {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

# Signal nets with a load pin over the threshold at any corner, as
# {net worst-slew} pairs. Clock nets are the clock stage's and the clock
# report's, and any of them over the threshold stops the stage.
proc slow_nets {threshold} {
  set block [ord::get_db_block]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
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

proc count_electrical {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

read_extracted $from
set before_electrical [count_electrical]
set nets [slow_nets $slew_threshold]
note "on the routed wires: $before_electrical pins over their slew or capacitance limit, [llength $nets] nets over $slew_threshold ps at a load pin at SS, TT or FF"

# The region whose box holds a point, or NULL
proc region_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $region
      }
    }
  }
  return NULL
}

# Split each listed net, place the new buffers and route the changed nets.
proc split_nets {nets} {
  global block dbu split_cell build signal_layers clock_layers
  set ::before_split [eco_snapshot]
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set split 0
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
    if {$driver eq "" || [llength $loads] < 2} {
      error "net [$net getName] ([format %.1f $worst] ps) has no cell driver or a single load, which a split cannot mend"
    }
    lassign [$driver getAvgXY] - dx dy
    # The half of the loads furthest from the driver moves to the new buffer.
    set ranked {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] - x y
      lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y $iterm]
    }
    set ranked [lsort -real -index 0 $ranked]
    set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
    set sx 0.0
    set sy 0.0
    set pins {}
    foreach item $far {
      lassign $item - x y iterm
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set cx [expr {round($sx / [llength $far])}]
    set cy [expr {round($sy / [llength $far])}]
    incr split
    # insert_buffer appends a number to the names that it is given.
    set made [insert_buffer -buffer_cell $split_cell -net [get_nets [$net getName]] -load_pins $pins \
      -location [list [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]] \
      -buffer_name slew_split_${::round}_ -net_name slew_split_net_${::round}_]
    set name [get_full_name $made]
    set buffer [$block findInst $name]
    if {$buffer eq "NULL"} {
      error "insert_buffer made no cell that the database knows ($name)"
    }
    # A buffer among the flops of a fenced region joins the region, whose
    # members alone may stand there.
    set region [region_at $cx $cy]
    if {$region ne "NULL"} {
      $region addInst $buffer
      [$block findGroup [$region getName]] addInst $buffer
    }
    note [format "%s: %.1f ps at a load pin; %s takes %d of its %d loads at (%.1f, %.1f) um%s" \
      [$net getName] $worst $name [llength $far] [llength $loads] \
      [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] \
      [expr {$region ne "NULL" ? " in [$region getName]" : ""}]]
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  lassign [eco_unroute_changed $::before_split] changed changed_nets
  global_route -end_incremental
  connect_supplies
  note "round $::round: $split nets split; $changed cells new or moved, $changed_nets nets lost their wires"
  save_stage 6_slew_$::round
  eco_route 6_slew_$::round
}

if {[llength $nets] == 0} {
  note "round $round: no net over $slew_threshold ps at a load pin; the stage's database is $from"
  if {$round == 1} {
    save_stage 6_slew
  } else {
    file copy -force $build/$from.odb $build/6_slew.odb
  }
  note "after the repair: [count_electrical] pins over their slew or capacitance limit, 0 nets over $slew_threshold ps at a load pin"
} elseif {$round > $max_rounds} {
  foreach entry $nets {
    lassign $entry net worst
    note [format "  %s: %.1f ps" [$net getName] $worst]
  }
  error "[llength $nets] nets still over $slew_threshold ps after $max_rounds rounds of splits"
} else {
  split_nets $nets
  # Look again on the new wires in a session of its own
  set next [expr {$round + 1}]
  exec env BUILD=$build THREADS=$threads SLEW_ROUND=$next openroad -exit -no_init -threads $threads \
    -log $build/logs/6_slew_round_$next.log flow/6_slew.tcl >@ stdout 2>@ stderr
  set file [open $build/logs/6_slew_round_$next.log]
  foreach line [regexp -all -inline -line {^\[stage\] .*$} [read $file]] {
    puts $line
  }
  close $file
}
