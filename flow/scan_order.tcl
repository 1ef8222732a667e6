# Scan chains by clock leaf
#
# Sourced by the clock tree stage once the trees are built and before
# hold repair. The chains were stitched by location before the trees
# existed, so a link often joins two leaves in either order and the flow's
# hold margin padded thousands of them. Each clock and edge keeps its
# chains and their lengths, and its flops are dealt out again leaf by
# leaf, from later to earlier clock arrival.

proc scan_is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc scan_is_first_stage {inst} {
  foreach pattern $::sync_first_stage {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc scan_sta_name {inst} {
  string map {\\ {}} [$inst getName]
}

# Give {kind object} of the next stop on a chain: from a net through SI,
# or through buffers, to a flop or the scan_out port.
proc scan_next {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [scan_is_buffer $inst]} {
      set found [scan_next [[$inst getFirstOutput] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Give the cell that drives a flop's clock net.
proc scan_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  error "no driver on the clock net of [$inst getName]"
}

# Give the early clock arrival at a flop, at the edge it captures on.
proc scan_arrival {inst} {
  set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
  set value [get_property [get_pins [scan_sta_name $inst]/CLK] arrival_min_$edge]
  if {$value eq "" || ![string is double $value]} {
    error "no clock arrival at [$inst getName]/CLK"
  }
  return $value
}

proc scan_centre_x {inst} {
  lassign [$inst getLocation] x y
  return [expr {$x + [[$inst getMaster] getWidth] / 2}]
}

# Report the flop-to-flop lengths of a set of chains' links.
proc scan_link_lengths {label chains} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lengths {}
  foreach flops $chains {
    set previous ""
    foreach inst $flops {
      if {$previous ne ""} {
        lassign [$previous getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        lappend lengths [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
      }
      set previous $inst
    }
  }
  set lengths [lsort -real $lengths]
  note [format "%s: link length median %.1f um, longest %.1f um, %d over 50 um, %.0f um in all" \
    $label [lindex $lengths [expr {[llength $lengths] / 2}]] [lindex $lengths end] \
    [llength [lmap value $lengths {expr {$value > 50 ? 1 : [continue]}}]] [tcl::mathop::+ {*}$lengths]]
}

# Walk the chains as stitched
set chain_count [llength [get_ports scan_in*]]
if {$chain_count != $scan_chains} {
  error "$chain_count scan inputs, not $scan_chains"
}
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  set flops {}
  set next [scan_next [[$block findBTerm "scan_in\[$index\]"] getNet]]
  while {[lindex $next 0] eq "flop"} {
    lappend flops [lindex $next 1]
    set next [scan_next [[[lindex $next 1] findITerm QN] getNet]]
  }
  if {$next ne [list port [$block findBTerm "scan_out\[$index\]"]]} {
    error "chain $index does not reach scan_out\[$index\]"
  }
  lappend chains $flops
}

# Group the chains by clock and edge
set group_of {}
foreach clock {core_clk rxclk_a rxclk_b ring_clk} {
  foreach edge {rise fall} {
    foreach cell [all_registers -${edge}_clock $clock -cells] {
      dict set group_of [get_full_name $cell] "$clock $edge"
    }
  }
}
set groups {}
set index 0
foreach flops $chains {
  set keys [lsort -unique [lmap inst $flops {dict get $group_of [scan_sta_name $inst]}]]
  if {[llength $keys] != 1} {
    error "chain $index spans [llength $keys] clock groups: $keys"
  }
  dict lappend groups [lindex $keys 0] $index
  incr index
}

# Share each group's flops out by leaf
# Leaves are taken west to east and fill the group's chains, from the
# westmost chain, each to its stitched length. Inside a chain the leaves
# come in order of falling arrival, and so do the flops of a leaf, so that
# a link launches no earlier than it captures, give or take a window.
# A link between leaves whose arrivals differ by less than the window
# still meets hold without a cell: at FF the data path from a clock pin
# through QN to the next SI takes at least about 36 ps, against 10 ps of
# uncertainty, about 7 ps of hold time and a few ps of OCV on the clock
# paths below the leaves' common buffer.
set arrival_window 10.0
set new_chains [lrepeat $chain_count {}]
dict for {key indices} $groups {
  set leaf_flops {}
  set arrival {}
  foreach index $indices {
    foreach inst [lindex $chains $index] {
      dict lappend leaf_flops [scan_leaf $inst] $inst
      dict set arrival $inst [scan_arrival $inst]
    }
  }

  # chains of the group, west to east by their flops' mean x
  set order {}
  foreach index $indices {
    set sum 0.0
    foreach inst [lindex $chains $index] {
      set sum [expr {$sum + [scan_centre_x $inst]}]
    }
    lappend order [list $index [expr {$sum / [llength [lindex $chains $index]]}]]
  }
  set order [lmap item [lsort -real -index 1 $order] {lindex $item 0}]

  # leaves west to east, each leaf's flops by falling arrival
  set leaves {}
  dict for {leaf flops} $leaf_flops {
    set sum 0.0
    foreach inst $flops {
      set sum [expr {$sum + [scan_centre_x $inst]}]
    }
    lappend leaves [list $leaf [expr {$sum / [llength $flops]}]]
  }
  set stream {}
  foreach item [lsort -real -index 1 $leaves] {
    set flops [dict get $leaf_flops [lindex $item 0]]
    set keyed [lmap inst $flops {list $inst [dict get $arrival $inst]}]
    foreach entry [lsort -real -decreasing -index 1 $keyed] {
      lappend stream [list [lindex $item 0] [lindex $entry 0]]
    }
  }

  # fill the chains, then order each by leaf arrival
  set at 0
  foreach index $order {
    set length [llength [lindex $chains $index]]
    set members [lrange $stream $at [expr {$at + $length - 1}]]
    incr at $length
    set by_leaf {}
    foreach entry $members {
      dict lappend by_leaf [lindex $entry 0] [lindex $entry 1]
    }
    set ranked {}
    dict for {leaf flops} $by_leaf {
      set sum 0.0
      set sx 0.0
      set sy 0.0
      foreach inst $flops {
        set sum [expr {$sum + [dict get $arrival $inst]}]
        lassign [$inst getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set count [llength $flops]
      lappend ranked [list $flops [expr {$sum / $count}] [expr {$sx / $count}] [expr {$sy / $count}]]
    }
    set ranked [lsort -real -decreasing -index 1 $ranked]

    # Leaves whose mean arrivals lie within one window of the latest left
    # are taken nearest first, so that links stay short.
    set flops {}
    set here ""
    while {[llength $ranked] > 0} {
      set top [lindex $ranked 0 1]
      set window {}
      set rest {}
      foreach item $ranked {
        if {[lindex $item 1] >= $top - $arrival_window} {
          lappend window $item
        } else {
          lappend rest $item
        }
      }
      while {[llength $window] > 0} {
        set pick 0
        if {$here ne ""} {
          set nearest ""
          for {set i 0} {$i < [llength $window]} {incr i} {
            lassign [lindex $window $i] - - x y
            set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
            if {$nearest eq "" || $distance < $nearest} {
              set nearest $distance
              set pick $i
            }
          }
        }
        set leaf_flops [lindex $window $pick 0]
        set keyed [lmap inst $leaf_flops {list $inst [dict get $arrival $inst]}]
        foreach entry [lsort -real -decreasing -index 1 $keyed] {
          lappend flops [lindex $entry 0]
        }
        set here [[lindex $flops end] getLocation]
        set window [lreplace $window $pick $pick]
      }
      set ranked $rest
    }

    # Keep a synchronizer's first stage off the chain's end: the last
    # other flop moves to the end.
    if {[scan_is_first_stage [lindex $flops end]]} {
      for {set i [expr {[llength $flops] - 2}]} {$i >= 0} {incr i -1} {
        if {![scan_is_first_stage [lindex $flops $i]]} {
          set flops [concat [lreplace $flops $i $i] [list [lindex $flops $i]]]
          break
        }
      }
    }
    lset new_chains $index $flops
  }
  if {$at != [llength $stream]} {
    error "group $key: $at of [llength $stream] flops placed on chains"
  }
}

# Find each chain's head net and tail pin before any link moves
# The head net feeds the first flop's SI. The tail is the input of the
# first buffer, walking back from scan_out, whose net feeds it alone; a
# buffer whose input net has functional loads would take them along.
set heads {}
set tails {}
for {set index 0} {$index < $chain_count} {incr index} {
  set old [lindex $chains $index]
  lappend heads [[[lindex $old 0] findITerm SI] getNet]

  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set tail ""
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![scan_is_buffer $driver]} break
    set tail [$driver findITerm A]
    set net [$tail getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} break
  }
  set source ""
  while {$tail ne "" && $source eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source ne "" && [scan_is_buffer [$source getInst]] && [$source getInst] ne [lindex $old end]} {
      set net [[[$source getInst] findITerm A] getNet]
      set source ""
    } elseif {$source eq ""} {
      break
    }
  }
  if {$tail eq "" || $source eq "" || [$source getInst] ne [lindex $old end] || [[$source getMTerm] getName] ne "QN"} {
    error "chain $index: scan_out\[$index\] is not reached from [[lindex $old end] getName] through buffers"
  }
  lappend tails $tail
}

# Note each net's pins before the change
proc scan_pins_of {net} {
  lsort [lmap iterm [$net getITerms] {
    format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [scan_pins_of $net]
  }
}

# Link the chains
set links 0
set same_leaf 0
set later_launch 0
for {set index 0} {$index < $chain_count} {incr index} {
  set flops [lindex $new_chains $index]
  [[lindex $flops 0] findITerm SI] connect [lindex $heads $index]
  set previous ""
  foreach inst $flops {
    if {$previous ne ""} {
      [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
      incr links
      if {[scan_leaf $previous] eq [scan_leaf $inst]} {
        incr same_leaf
      } elseif {[scan_arrival $previous] >= [scan_arrival $inst]} {
        incr later_launch
      }
    }
    set previous $inst
  }
  [lindex $tails $index] connect [[$previous findITerm QN] getNet]
}
scan_link_lengths "chains as stitched" $chains
scan_link_lengths "chains by clock leaf" $new_chains
note "$links links: $same_leaf inside one leaf, $later_launch from a leaf arriving no earlier, [expr {$links - $same_leaf - $later_launch}] from an earlier leaf"

# Remove the buffers left without a load
# The resizer removes them, since it has run in this session and keeps
# their pins; an odb delete left it pointing at freed pins (ORD-2018).
set removed 0
set found 1
while {$found} {
  set names {}
  foreach inst [$block getInsts] {
    if {![scan_is_buffer $inst]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} continue
    if {![dict exists $pins_before [$net getName]] || [llength [dict get $pins_before [$net getName]]] < 2} continue
    lappend names [$inst getName]
  }
  set found [llength $names]
  if {$found} {
    estimate_parasitics -placement
    remove_buffers {*}[get_cells $names]
    foreach name $names {
      if {[$block findInst $name] ne "NULL"} {
        error "buffer $name without a load was not removed"
      }
    }
    incr removed $found
  }
}
note "$removed buffers left without a load removed"

# Write the chains for the scan DEF
file mkdir $build/reports
set file [open $build/reports/scan_chains.txt w]
for {set index 0} {$index < $chain_count} {incr index} {
  puts $file "$index [lmap inst [lindex $new_chains $index] {$inst getName}]"
}
close $file
