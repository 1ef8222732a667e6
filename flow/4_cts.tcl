# Clock tree synthesis

source flow/fea.tcl
load_stage 3_dpl

set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's clock estimate is about 51 ohm/um, far above the
# 19 ohm/um of M5, where the trunks run, and it would oversize the trees.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Take the SRAM clock pins off their nets
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of their flops. Each pin is hung on the register tree after it
# is built, so the flops that share its gated clock are recorded now.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set flops {}
    foreach other [[$iterm getNet] getITerms] {
      if {[[$other getMTerm] getName] eq "CLK" && [string match SDF* [[[$other getInst] getMaster] getName]]} {
        lappend flops [$other getInst]
      }
    }
    lappend sram_clocks [list $iterm [[$iterm getNet] getName] $flops]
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

# Hang each SRAM clock pin on the leaf net of the nearest flop that shared its gated clock.
foreach entry $sram_clocks {
  lassign $entry iterm net_name flops
  lassign [$iterm getAvgXY] - pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no flop shares the clock of [[$iterm getInst] getName]"
  }
  set leaf [[$best findITerm CLK] getNet]
  $iterm connect $leaf
  note [format "%s/%s on %s, beside %s" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$leaf getName] [$best getName]]
}
connect_supplies

# Read the constraints again with the tree built
# Clocks are then propagated, and the port budgets count from the mean
# arrival that the tree gives at each corner.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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
  lappend kept [$bterm getNet] $buffer_net [[$pad findITerm Y] getNet] $buffer $pad
  incr pads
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

# Repair on the tree
# The kit's hold cells are freed for hold repair only. Each gives about
# three buffers' delay, and most hold misses are on scan links.
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
set hold_cells [get_lib_cells */HB*_ASAP7_75t_L]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

# Report
estimate_parasitics -placement
source flow/report.tcl
report_stage 4_cts

save_stage 4_cts
