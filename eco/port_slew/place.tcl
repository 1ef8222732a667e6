# Port slew ECO, step 1: a buffer at each far output pin
#
# Release 1.1's output ports are driven by the port buffers that the
# floorplan stage gave them, and the placer left those beside the logic
# that feeds them: the rank's BUFx2 and BUFx3 in the north feedthrough
# band, up to 153 um above their tx_out_data pins on the south edge, and
# the record stream's at the east edge's south end, up to 66 um from
# their pins. The wire then sets the pin's edge (439 ps at SS into 10 fF
# at tx_out_data[407]). Extracted, such a wire has about 33 ohm and
# 0.2 fF a micron (tx_out_data[407]: 4.8 kOhm and 29 fF over 146 um), so
# an edge within 100 ps at SS needs the last buffer within about 40 um.
#
# This step gives every output whose driver lies more than far_um from
# its pin a new last buffer near the pin. The port keeps its net, which
# the new buffer drives; the old driver gets a new net to the buffer's
# input. Only the new buffers are placed: every other cell is locked
# around detailed placement. Fill is taken out, to be placed again after
# routing. The changed nets are routed globally and incrementally, for
# the detailed route of step 2.

source flow/fea.tcl

set base $::env(BASE)
set far_um 10.0
# South edge: the transmit pins cross flow 1's banks, so their buffers go
# in the logic rows just north of the banks' halo, where the wide region
# between the bank rows begins. That leaves at most 40 um of M5 or M7 to
# the pin.
set south_cell BUFx6f_ASAP7_75t_L
# East edge: logic rows reach the core's edge, so the buffer stands at
# its pin.
set east_cell BUFx4f_ASAP7_75t_L

read_libraries {slow SS fast FF}
read_db $base/6_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_resistances
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { return [expr {double($value) / $::dbu}] }

# The output ports and their drivers
set chosen {}
set kept 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm }
  }
  if {[llength $drivers] != 1 || [llength [$net getITerms]] != 1} {
    error "[$bterm getName]: [llength $drivers] drivers and [llength [$net getITerms]] cell pins on its net; the ECO expects one port buffer"
  }
  set driver [lindex $drivers 0]
  lassign [$driver getAvgXY] - dx dy
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [um [expr {abs($px - $dx) + abs($py - $dy)}]]
  if {$distance <= $far_um} {
    incr kept
    continue
  }
  lappend chosen [list $bterm $driver $px $py $distance]
}
note [format "%d output ports with their driver more than %.0f um away, %d within it" \
  [llength $chosen] $far_um $kept]

# The die edge nearest a pin
proc pin_edge {px py} {
  global die
  set distances [list \
    south [expr {$py - [$die yMin]}] east [expr {[$die xMax] - $px}] \
    north [expr {[$die yMax] - $py}] west [expr {$px - [$die xMin]}]]
  set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  return $nearest
}

# The top of the south banks' halo, as the floorplan placed them
set halo [expr {round($macro_halo * $dbu)}]
set south_top [$core yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin] && [string match {g_bank*} [$inst getName]]} {
    set south_top [expr {max($south_top, [$box yMax] + $halo)}]
  }
}
note [format "south banks' halo ends at y %.3f um" [um $south_top]]

# A point outside every fenced region: the new buffers belong to none.
proc clear_of_regions {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set y [expr {[$box yMin] - 2 * round(0.27 * $::dbu)}]
      }
    }
  }
  return $y
}

# Take the fill out and start the incremental global route, on the
# routing stage's layers.
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

set added {}
set changed_nets {}
foreach entry $chosen {
  lassign $entry bterm driver px py distance
  set port [$bterm getName]
  set net [$bterm getNet]
  set edge [pin_edge $px $py]
  switch $edge {
    south {
      set master [[ord::get_db] findMaster $south_cell]
      set x [expr {$px - [$master getWidth] / 2}]
      set y $south_top
    }
    east {
      set master [[ord::get_db] findMaster $east_cell]
      set x [expr {[$core xMax] - [$master getWidth]}]
      set y [clear_of_regions $x [expr {$py - [$master getHeight] / 2}]]
    }
    default {
      error "$port: no placement rule for a pin on the $edge edge"
    }
  }
  regsub -all {[^A-Za-z0-9_]} $port _ tag
  set buffer [odb::dbInst_create $block $master port_slew_$tag]
  set input [odb::dbNet_create $block port_slew_net_$tag]
  if {$buffer eq "NULL" || $input eq "NULL"} {
    error "$port: could not create port_slew_$tag or its net"
  }
  # The old driver now drives the new net, and the buffer drives the port.
  $driver disconnect
  $driver connect $input
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {max($x, [$core xMin])}] $y
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  lappend changed_nets $net $input
}
connect_supplies
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# How far detailed placement took each buffer from its pin
set worst_wire 0.0
set worst_port ""
foreach inst $added {
  set net [[$inst findITerm Y] getNet]
  set bterm [lindex [$net getBTerms] 0]
  set box [$bterm getBBox]
  lassign [[$inst findITerm Y] getAvgXY] - bx by
  set wire [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $bx) + abs(([$box yMin] + [$box yMax]) / 2 - $by)}]]
  if {$wire > $worst_wire} {
    set worst_wire $wire
    set worst_port [$bterm getName]
  }
}
note [format "%d buffers placed; the furthest is %.1f um from its pin (%s)" \
  [llength $added] $worst_wire $worst_port]

# Route the changed nets globally.
global_route -end_incremental

note "[llength $changed_nets] nets changed"

# Record the new cells for the next steps and the record.
set file [open $build/port_slew_cells.txt w]
foreach inst $added {
  puts $file "[$inst getName] [[$inst getMaster] getName] [format {%.3f %.3f} {*}[lmap v [$inst getLocation] {um $v}]]"
}
close $file
save_stage 1_place
