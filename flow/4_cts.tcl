# Clock tree synthesis

source flow/fea.tcl
source flow/band.tcl
load_stage 3_ports

set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's clock estimate is about 51 ohm/um, far above the
# 19 ohm/um of M5, where the trunks run, and it would oversize the trees.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Take the SRAM clock pins off their nets
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of their flops. Each pin gets its own buffer on the register
# tree once that is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
note "[llength $sram_clocks] SRAM clock pins taken off their nets"

# Drive each clock root from a strong port buffer
# The port's BUFx2 took 40 ps of the receive insertion at the slow corner,
# where the capture flops must stay near 190 ps for DDR hold.
set db [ord::get_db]
foreach port {core_clk rxclk_a rxclk_b ring_clk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set buffer [$iterm getInst]
    $buffer swapMaster [$db findMaster BUFx12f_ASAP7_75t_L]
    note "port buffer [$buffer getName] of $port now BUFx12f"
  }
}

# Build the trees
# Clusters of 30 flops within 60 um save a level of the receive trees.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 30
set clock_cluster_diameter 60
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets \
  -apply_ndr none

connect_supplies

# Read the constraints again with the tree built
# Clocks are then propagated, and the port budgets count from the mean
# arrival that the tree gives at each corner.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock the SRAMs from the register tree
# Each SRAM's clock pins get a buffer of their own beside the macro, fed
# from the node of their gated clock's tree whose arrival puts the pins
# closest to the core registers' mean at SS (the specification, "SRAM
# clock arrival"). Hung on a leaf net, the pins slowed its flops' clock to
# 130 ps of slew at TT, and buffers added after routing clocked them 63 ps
# after the latest flop.
set sram_clock_buffer BUFx8_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]
set core_mean [mean_clock_arrival core_clk slow]
set sram_target $core_mean
note [format "core_clk mean register arrival %.1f ps at SS, SRAM clock pins aimed at %.1f ps" \
  $core_mean $sram_target]

# Give the late arrival of a pin in ps, at its rising edge.
proc pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

# Give every net of the tree below a root net, through its buffers.
proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[[$iterm getMTerm] getName] ne "A"} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [lsearch -exact $nets $output] < 0} {
        lappend nets $output
      }
    }
  }
  return $nets
}

# Rank the tree nets by how close their nearest load, plus the buffer
# and its wire, comes to the target arrival.
proc ranked_tree_nets {nets x y buffer_delay target} {
  set ranked {}
  foreach net $nets {
    set nearest ""
    set nearest_distance 1e18
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getInst] isBlock]} continue
      lassign [$iterm getAvgXY] - load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $iterm
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} continue
    set microns [expr {double($nearest_distance) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    if {$microns > 60} continue
    set predicted [expr {[pin_arrival $nearest] + $buffer_delay + 0.1 * $microns}]
    lappend ranked [list [expr {abs($predicted - $target)}] [$net getName] $net]
  }
  set nets {}
  foreach entry [lsort -real -index 0 [lsort -index 1 $ranked]] {
    lappend nets [lindex $entry 2]
  }
  return $nets
}

# Give the latest arrival at the SRAM clock pins of a buffer's net.
proc sram_arrival {net} {
  set arrival 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set arrival [expr {max($arrival, [pin_arrival $iterm])}]
    }
  }
  return $arrival
}

proc feed {buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] eq $net} return
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
}

set master [[ord::get_db] findMaster $sram_clock_buffer]
set sram_buffers {}
foreach entry $sram_clocks {
  lassign $entry iterm net_name
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    error "the gated clock $net_name of [[$iterm getInst] getName] is gone after the tree"
  }
  set inst [$iterm getInst]
  set key [list [$inst getName] $net_name]
  if {![dict exists $sram_buffers $key]} {
    # Place it outside the pin edge of the macro
    lassign [$iterm getAvgXY] - x y
    set box [$inst getBBox]
    set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -3 * $dbu : 3 * $dbu}]
    set index [dict size $sram_buffers]
    set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
    $buffer setLocation [expr {$x + $side}] $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    dict set sram_buffers $key [list $buffer $net [tree_nets $root] [expr {$x + $side}] $y]
  }
  lassign [dict get $sram_buffers $key] buffer net
  $iterm connect $net
}
connect_supplies

# Feed each buffer from the best ranked nets in turn, measure, and keep
# the net that came closest. The SRAMs are on separate gated clocks, so
# their trials do not disturb each other.
set sram_trials 4
set candidates [dict create]
set best [dict create]
dict for {key entry} $sram_buffers {
  lassign $entry buffer net nets x y
  set ranked [ranked_tree_nets $nets $x $y 20.0 $sram_target]
  if {![llength $ranked]} {
    error "no node of the tree of [lindex $key 1] lies within 60 um of [$buffer getName]"
  }
  dict set candidates $key [lrange $ranked 0 [expr {$sram_trials - 1}]]
}
for {set trial 0} {$trial < $sram_trials} {incr trial} {
  set tried 0
  dict for {key entry} $sram_buffers {
    set net [lindex [dict get $candidates $key] $trial]
    if {$net ne ""} {
      feed [lindex $entry 0] $net
      incr tried
    }
  }
  if {!$tried} break
  estimate_parasitics -placement
  dict for {key entry} $sram_buffers {
    lassign $entry buffer net
    set feed_net [lindex [dict get $candidates $key] $trial]
    if {$feed_net eq ""} continue
    set error [expr {abs([sram_arrival $net] - $sram_target)}]
    if {![dict exists $best $key] || $error < [lindex [dict get $best $key] 0]} {
      dict set best $key [list $error $feed_net]
    }
  }
}
dict for {key entry} $sram_buffers {
  feed [lindex $entry 0] [lindex [dict get $best $key] 1]
}
estimate_parasitics -placement
dict for {key entry} $sram_buffers {
  lassign $entry buffer net
  note [format "%s clock pins at %.1f ps at SS, fed from %s" [lindex $key 0] [sram_arrival $net] \
    [[[$buffer findITerm A] getNet] getName]]
}

# Pad every receive pin path by the same delay
# The receive trees reach the capture flops 175 to 217 ps after the clock
# pin at SS, and an unpadded pin path (an input buffer, about 27 ps) leaves
# the later flops under the flow's hold margin. Hold repair then buffered
# some bits and not others, outside the capture fences, and spread d - c
# within a lane to 86 to 101 ps. One delay cell per bit, beside the bit's
# two flops and inside its lane's fence, moves every bit of the window by
# the same amount. The pin nets are then kept from repair.
set rx_pad_cell HB3xp67_ASAP7_75t_L
unset_dont_use [get_lib_cells */$rx_pad_cell]
set pads 0
set kept {}
set lane_pads [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^rx[ab]_data\[} [$bterm getName]]} continue
  set drivers {}
  foreach iterm [[$bterm getNet] getITerms] {
    lappend drivers [$iterm getInst]
  }
  if {[llength $drivers] != 1} {
    error "[$bterm getName] drives [llength $drivers] cells, not its one pin buffer"
  }
  set buffer [lindex $drivers 0]
  set buffer_net [[$buffer findITerm Y] getNet]
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$buffer_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads [$iterm getInst]
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  if {[llength $loads] != 2} {
    error "[$bterm getName] reaches [llength $loads] cells, not its two capture flops"
  }
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {double($sum_x) / 2 / $dbu}]
  set y [expr {double($sum_y) / 2 / $dbu}]
  set name "rx_pad_$pads"
  insert_buffer -buffer_cell $rx_pad_cell -net [get_nets -of_objects [get_pins [$buffer getName]/Y]] \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net
  # The new cell drives the flops; find it from a flop's data pin.
  set pad ""
  foreach iterm [[lindex $loads 0] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { set pad [$other getInst] }
      }
    }
  }
  if {$pad eq "" || [[$pad getMaster] getName] ne $rx_pad_cell} {
    error "no pad cell drives the capture flops of [$bterm getName]"
  }
  set region [$buffer getRegion]
  if {$region ne "NULL"} {
    $region addInst $pad
  }
  set group [$buffer getGroup]
  if {$group ne "NULL"} {
    $group addInst $pad
  }
  lappend kept [$bterm getNet] $buffer_net [[$pad findITerm Y] getNet] $buffer $pad
  regexp {^rx([ab])_data\[(\d+)\]} [$bterm getName] -> quad bit
  dict lappend lane_pads [string toupper $quad][expr {$bit / 80}] [list $pad [lindex $loads 0] $x $y]
  incr pads
}

# Size each lane's pads for shift-mode hold
# Shift mode times the receive pins from the mean receive clock arrival
# with no hold budget, so the flops clocked after the mean need more delay
# than the DDR window asks for. Every bit of a lane gets the same cells, so
# the lane's spread of d - c is kept. A lane short of rx_shift_margin at FF
# takes HB4 for HB3, or a second delay cell after the pad.
proc shift_hold_slacks {} {
  global build
  set db_file $build/4_cts_pads.odb
  set out $build/reports/4_cts_shift_hold.txt
  file mkdir $build/reports
  save_stage 4_cts_pads
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
  exec env BUILD=$build DB=$db_file OUT=$out openroad -exit -no_init -threads $threads \
    flow/shift_hold.tcl >@ stdout 2>@ stderr
  file delete $db_file
  set slacks [dict create]
  set file [open $out]
  foreach line [split [string trim [read $file]] \n] {
    if {![regexp {^([AB][0-3]) (-?[0-9.]+)$} $line -> lane slack]} {
      error "unreadable line in $out: $line"
    }
    dict set slacks $lane $slack
  }
  close $file
  if {[dict size $slacks] != 8} {
    error "$out gives [dict size $slacks] lanes, not 8"
  }
  return $slacks
}

set rx_shift_margin 15.0
set extra_cells {HB1xp67 12.0 HB2xp67 17.5 HB3xp67 23.5 HB4xp67 30.5}
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
set extra_pads 0
set resized_lanes 0
dict for {lane slack} [shift_hold_slacks] {
  set short [expr {$rx_shift_margin - $slack}]
  if {$short <= 0} continue
  if {$short <= 6.0} {
    foreach entry [dict get $lane_pads $lane] {
      [lindex $entry 0] swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
    }
    note [format "lane %s: %.1f ps short of shift hold, pads now HB4xp67" $lane $short]
    incr resized_lanes
    continue
  }
  set cell HB4xp67
  foreach {name delay} $extra_cells {
    if {$delay >= $short} {
      set cell $name
      break
    }
  }
  foreach entry [dict get $lane_pads $lane] {
    lassign $entry pad flop x y
    set name [$pad getName]_extra
    insert_buffer -buffer_cell ${cell}_ASAP7_75t_L -net [get_nets [[[$pad findITerm Y] getNet] getName]] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    set extra ""
    foreach iterm [[[$flop findITerm D] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set extra [$iterm getInst] }
    }
    if {$extra eq "" || [[$extra getMaster] getName] ne "${cell}_ASAP7_75t_L"} {
      error "no $cell drives [$flop getName] after padding lane $lane"
    }
    set region [$pad getRegion]
    if {$region ne "NULL"} {
      $region addInst $extra
    }
    set group [$pad getGroup]
    if {$group ne "NULL"} {
      $group addInst $extra
    }
    lappend kept $extra [[$extra findITerm Y] getNet]
    incr extra_pads
  }
  note [format "lane %s: %.1f ps short of shift hold, a %s after each pad" $lane $short $cell]
}
set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
if {$extra_pads + $resized_lanes > 0} {
  estimate_parasitics -placement

  # Give a lane still short HB4xp67 for its first pads too
  set swapped 0
  dict for {lane slack} [shift_hold_slacks] {
    if {$slack >= $rx_shift_margin} continue
    foreach entry [dict get $lane_pads $lane] {
      set pad [lindex $entry 0]
      if {[[$pad getMaster] getName] eq "HB3xp67_ASAP7_75t_L"} {
        $pad swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
        incr swapped
      }
    }
    note [format "lane %s: %.1f ps of shift hold after the second cell, first pads now HB4xp67" $lane $slack]
  }
  if {$swapped > 0} {
    estimate_parasitics -placement
    shift_hold_slacks
  }
}

# Keep the pin paths from repair
# The supplies are connected first, since global_connect skips do-not-touch cells.
connect_supplies
foreach object $kept {
  $object setDoNotTouch 1
}
set_dont_use [get_lib_cells */$rx_pad_cell]
note "$pads receive pin paths padded with $rx_pad_cell"
estimate_parasitics -placement

# Order the scan chains by clock leaf
source flow/scan_order.tcl
estimate_parasitics -placement

# Repair on the tree
# The kit's hold cells are freed for hold repair only. Each gives about
# three buffers' delay.
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
set hold_cells [get_lib_cells */HB*_ASAP7_75t_L]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
keep_feedthrough_in_band
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

# Report
estimate_parasitics -placement
source flow/report.tcl
report_stage 4_cts

save_stage 4_cts
