# Last buffers at the output pins
#
# The port buffers that the floorplan stage gives the outputs are placed
# beside the logic that feeds them: the rank's in the north feedthrough
# band, up to 153 um above their tx_out_data pins on the south edge, and
# the record stream's at the east edge's south end, up to 66 um from
# their pins. Extracted, such a wire has about 33 ohm and 0.2 fF a micron,
# so an edge within 100 ps at SS into 10 fF needs the last buffer within
# about 40 um, and repair does not buffer toward an output port.
#
# Every output whose driver lies more than far_um from its pin gets a new
# last buffer at the pin. The port keeps its net, which the new buffer
# drives; the old driver gets a new net to the buffer's input. The
# transmit bits also get a repeater midway, since their buffers at the
# pin lie up to 150 um from the rank. A transmit bit's last buffer stands
# in the logic rows beside its pin, or, for a pin over a bank and its
# halo, in the rows beside the nearer side of the bank, along the south
# edge. Only the new buffers are placed: every other cell is locked
# around detailed placement.

source flow/fea.tcl

set far_um 10.0
# Last buffers: a BUFx6f drives the pin's wire and the 10 fF load. At the
# east edge logic rows reach the core's edge, so a BUFx4f stands at its
# pin.
set south_cell BUFx6f_ASAP7_75t_L
set east_cell BUFx4f_ASAP7_75t_L
# Repeaters of the transmit bits, in the wide logic region between the
# bank rows, halfway between the rank's buffer and the last buffer
set repeater_cell BUFx4f_ASAP7_75t_L

load_stage 3_dpl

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

# The south banks' extent with their halo, and the free band between the
# bank rows, as the floorplan placed them
set halo [expr {round($macro_halo * $dbu)}]
set south_top [$core yMin]
set north_bottom [$core yMax]
set south_spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match {g_bank*} [$inst getName]]} continue
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    set south_top [expr {max($south_top, [$box yMax] + $halo)}]
    lappend south_spans [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin] - $halo)}]
  }
}
note [format "south banks' halo ends at y %.3f um, north banks' halo starts at y %.3f um; %d south banks" \
  [um $south_top] [um $north_bottom] [llength $south_spans]]

# The x of a cell of width w beside a south pin: at the pin, or beside
# the nearer side of the bank and halo over which the pin lies
proc beside_pin {px w} {
  global south_spans
  foreach span $south_spans {
    lassign $span x0 x1
    if {$px > $x0 - $w / 2 && $px < $x1 + $w / 2} {
      return [expr {$px - $x0 < $x1 - $px ? $x0 - $w : $x1}]
    }
  }
  return [expr {$px - $w / 2}]
}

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

# Lock every placed cell
# Only these are unlocked again. The tap and end cells are locked from the
# floorplan on, and the clock tree stage's detailed placement would move
# them otherwise.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Put a new buffer on a net: the net's driver moves to a new net into the
# buffer, which then drives the net.
proc buffer_ahead {net driver master name x y} {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  set input [odb::dbNet_create $block ${name}_net]
  if {$buffer eq "NULL" || $input eq "NULL"} {
    error "could not create $name or its net"
  }
  $driver disconnect
  $driver connect $input
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $buffer $input]
}

set added {}
set repeaters {}
set changed_nets {}
foreach entry $chosen {
  lassign $entry bterm driver px py distance
  set port [$bterm getName]
  set net [$bterm getNet]
  set edge [pin_edge $px $py]
  regsub -all {[^A-Za-z0-9_]} $port _ tag
  switch $edge {
    south {
      set master [[ord::get_db] findMaster $south_cell]
      set x [beside_pin $px [$master getWidth]]
      set y [$core yMin]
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
  lassign [buffer_ahead $net $driver $master port_last_$tag [expr {max($x, [$core xMin])}] $y] buffer input
  lappend added $buffer
  lappend changed_nets $net $input
  if {$edge eq "south"} {
    # The repeater, halfway up from the last buffer to the rank's buffer
    # and kept within the band between the bank rows
    lassign [$driver getAvgXY] - dx dy
    set master [[ord::get_db] findMaster $repeater_cell]
    set ry [expr {min(max(($dy + $y) / 2, $south_top), $north_bottom - [$master getHeight])}]
    lassign [buffer_ahead $input $driver $master port_mid_$tag \
      [expr {$px - [$master getWidth] / 2}] $ry] repeater into
    lappend repeaters $repeater
    lappend changed_nets $into
  }
}
note "[llength $added] last buffers and [llength $repeaters] repeaters added"
connect_supplies
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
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

# Keep repair from removing or resizing them
foreach inst [concat $added $repeaters] {
  $inst setDoNotTouch 1
}

# Record the new cells
file mkdir $build/reports
set file [open $build/reports/port_buffers.txt w]
foreach inst $added {
  puts $file "[$inst getName] [[$inst getMaster] getName] [format {%.3f %.3f} {*}[lmap v [$inst getLocation] {um $v}]]"
}
foreach inst $repeaters {
  puts $file "[$inst getName] [[$inst getMaster] getName] [format {%.3f %.3f} {*}[lmap v [$inst getLocation] {um $v}]]"
}
close $file
save_stage 3_ports
