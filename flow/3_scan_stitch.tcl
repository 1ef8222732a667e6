# Scan chain stitching by location

source flow/fea.tcl
load_stage 3_gpl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Flop census by clock and edge
# Every chain stays inside one clock domain and on one clock edge, so no
# lockup latch is needed.
set groups {}
foreach clock {core_clk rxclk_a rxclk_b ring_clk} {
  foreach edge {rise fall} {
    set flops {}
    foreach cell [all_registers -${edge}_clock $clock -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
    if {[llength $flops] > 0} {
      lappend groups [list $clock $edge $flops]
      note "census $clock $edge: [llength $flops] flops"
    }
  }
}

# Share the chains out
# Each group gets one chain, and the rest go one at a time to the group
# whose chains are longest.
set total 0
foreach group $groups {
  incr total [llength [lindex $group 2]]
}
set counts [lrepeat [llength $groups] 1]
for {set spare [expr {$scan_chains - [llength $groups]}]} {$spare > 0} {incr spare -1} {
  set longest 0
  set pick 0
  for {set i 0} {$i < [llength $groups]} {incr i} {
    set length [expr {double([llength [lindex $groups $i 2]]) / [lindex $counts $i]}]
    if {$length > $longest} {
      set longest $length
      set pick $i
    }
  }
  lset counts $pick [expr {[lindex $counts $pick] + 1}]
}

# Order a chain's flops in rows of 5 um, alternating direction.
proc snake {flops} {
  global dbu
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / (5.0 * $dbu))}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Split each group into columns of equal length and snake through each.
set chains {}
foreach group $groups count $counts {
  lassign $group clock edge flops
  set by_x {}
  foreach inst $flops {
    lappend by_x [list [lindex [$inst getLocation] 0] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set size [expr {int(ceil(double([llength $by_x]) / $count))}]
  for {set i 0} {$i < $count} {incr i} {
    set column {}
    foreach item [lrange $by_x [expr {$i * $size}] [expr {($i + 1) * $size - 1}]] {
      lappend column [lindex $item 1]
    }
    lappend chains [list $clock $edge [snake $column]]
  }
}

# Keep synchronizer first stages off the chain ends
# A first stage that drove scan_out would feed more than the next stage
# of its synchronizer, so the last other flop of the chain moves to its end.
proc is_first_stage {inst} {
  global sync_first_stage
  foreach pattern $sync_first_stage {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

set index 0
foreach chain $chains {
  set flops [lindex $chain 2]
  if {[is_first_stage [lindex $flops end]]} {
    for {set i [expr {[llength $flops] - 2}]} {$i >= 0} {incr i -1} {
      if {![is_first_stage [lindex $flops $i]]} {
        set flops [concat [lreplace $flops $i $i] [list [lindex $flops $i]]]
        break
      }
    }
  }
  lset chains $index 2 $flops
  incr index
}

# Make a buffer with a fresh output net.
proc new_buffer {name} {
  global block db
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] $name]
  [$buffer findITerm Y] connect [odb::dbNet_create $block ${name}_net]
  return $buffer
}

# Stitch
# SI of each flop takes the QN of the one before it, so every stage
# inverts. Every SE hangs on the net behind the scan_en port buffer.
set port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set enable [[$port_buffer getFirstOutput] getNet]

set index 0
foreach chain $chains {
  lassign $chain clock edge flops

  # Head: scan_in through a new buffer.
  set buffer [new_buffer scan_in_buffer_$index]
  [$buffer findITerm A] connect [[$block findBTerm "scan_in\[$index\]"] getNet]
  [[lindex $flops 0] findITerm SI] connect [[$buffer findITerm Y] getNet]

  # Body
  set previous {}
  foreach inst $flops {
    if {$previous ne ""} {
      [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
    }
    [$inst findITerm SE] connect $enable
    set previous $inst
  }

  # Tail: synthesis left scan_out on a buffer from the tie cell, whose
  # input now moves to the chain's end.
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan_out\[$index\] has no buffer of its own"
  }
  [$driver findITerm A] connect [[$previous findITerm QN] getNet]

  note [format "chain %2d: %-8s %-4s %4d flops, %s to %s" $index $clock $edge \
    [llength $flops] [[lindex $flops 0] getName] [$previous getName]]
  incr index
}

# Place the new buffers beside their pins. Detailed placement legalizes them.
for {set i 0} {$i < $index} {incr i} {
  set box [[lindex [[$block findBTerm "scan_in\[$i\]"] getBPins] 0] getBBox]
  set buffer [$block findInst scan_in_buffer_$i]
  $buffer setLocation [expr {[$box xMin] - 3 * $dbu}] [$box yMin]
  $buffer setPlacementStatus PLACED
}
connect_supplies
note "$index chains stitched"

save_stage 3_scan_stitch
