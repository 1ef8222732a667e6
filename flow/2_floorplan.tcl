# Floorplan: outline, pins, macros, capture fences and feedthrough band

source flow/fea.tcl

read_libraries
read_verilog $build/1_synth.v
link_design fea
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Snap a length in um down to a multiple of a step.
proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Sum the cell area in um2 of a list of instances.
proc cell_area {insts} {
  global dbu
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Find the standard cells whose name matches a pattern.
proc insts_named {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Frozen core
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set macro_area [cell_area $macros]
set std_area [cell_area $cells]
set site_w 0.054
set row_h 0.270
lassign $core_size core_w core_h
set die_w [expr {$core_w + 2 * $core_margin}]
set die_h [expr {$core_h + 2 * $core_margin}]
note [format "cells %d, %.0f um2; macros %d, %.0f um2" \
  [llength $cells] $std_area [llength $macros] $macro_area]
note [format "die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_w $die_h $core_w $core_h [expr {100 * ($std_area + $macro_area) / ($core_w * $core_h)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_w}] [expr {$core_margin + $core_h}]]
source $platform/openRoad/make_tracks.tcl

# Buffer the ports
# Every switching port gets its own buffer. They are added before the
# fences so that the capture and feedthrough buffers can join them.
buffer_ports -inputs -outputs

# Find the flops that a port feeds directly, and the port's own buffer.
proc port_flops {port} {
  set flops {}
  foreach pin [get_fanout -from [get_ports $port] -endpoints_only -flat] {
    lappend flops [[sta::sta_to_db_pin $pin] getInst]
  }
  return [lsort -unique $flops]
}

proc port_buffers {port} {
  global block
  set buffers {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    lappend buffers [$iterm getInst]
  }
  return $buffers
}

# Place a pin on a track of its layer.
proc pin_at {name layer x y} {
  global core_margin
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {$x}] [expr {$y}]] -force_to_die_boundary
}

# West pins: receive quads
# Quad A takes the north half and quad B the south half. Each lane has
# a band of an eighth of the core height, lane 0 northmost in its quad,
# with its 80 pins packed in bit order around the band's centre and the
# forwarded clock at the centre of its quad.
set m4_pitch 0.048
set lane_pitch [expr {4 * $m4_pitch}]
set lane_h [expr {$core_h / 8.0}]
set lane_span [expr {79 * $lane_pitch}]
set lanes {}
foreach {quad data clock} {0 rxa_data rxclk_a 1 rxb_data rxclk_b} {
  set quad_top [expr {$core_margin + $core_h - $quad * $core_h / 2.0}]
  pin_at $clock M4 0 [expr {[snap [expr {$quad_top - $core_h / 4.0}] $m4_pitch] + 0.012}]
  for {set lane 0} {$lane < 4} {incr lane} {
    set centre [expr {$quad_top - ($lane + 0.5) * $lane_h}]
    set first [expr {[snap [expr {$centre + $lane_span / 2}] $m4_pitch] + 0.012}]
    for {set bit 0} {$bit < 80} {incr bit} {
      set index [expr {80 * $lane + $bit}]
      pin_at "$data\[$index\]" M4 0 [expr {$first - $bit * $lane_pitch}]
    }
    lappend lanes [list $data $lane $first [expr {$first - $lane_span}]]
  }
}

# Frozen receive strip
set rx_area [cell_area [concat [insts_named u_quad_a*] [insts_named u_quad_b*]]]
set rx_w $rx_width
note [format "receive strip %.3f um wide for %.0f um2 of named quad cells, %.1f%% full" \
  $rx_w $rx_area [expr {100 * $rx_area / ($core_h * $rx_w)}]]

# North and south pins: transmit feedthrough
# Bit i enters on the north edge and leaves on the south edge at the same
# x, so each bit runs straight down over the macros on M5 and M7.
set m5_pitch 0.048
set tx_bits [llength [get_ports tx_in_data*]]
set tx_x0 [expr {$core_margin + $rx_w + 1.0}]
set tx_pitch [snap [expr {($core_margin + $core_w - 1.0 - $tx_x0) / ($tx_bits + 1)}] $m5_pitch]
for {set bit 0} {$bit <= $tx_bits} {incr bit} {
  set x [expr {[snap $tx_x0 $m5_pitch] + 0.012 + $bit * $tx_pitch}]
  if {$bit < $tx_bits} {
    set north "tx_in_data\[$bit\]"
    set south "tx_out_data\[$bit\]"
  } else {
    set north tx_in_valid
    set south tx_out_valid
  }
  pin_at $north M5 $x $die_h
  pin_at $south M5 $x 0
}
note [format "feedthrough pins from x %.2f um at a %.3f um pitch" $tx_x0 $tx_pitch]

# East pins
# From north to south: ring, clock, resets and test, record stream with
# its ready and the trigger, then the scan ports.
set east {}
foreach port [get_ports {ring_clk ring_in* ring_out*}] { lappend east [get_name $port] }
lappend east core_clk core_rst_n rxa_rst_n rxb_rst_n ring_rst_n test_mode scan_en
foreach port [get_ports {rec_valid rec_ready trigger rec_data*}] { lappend east [get_name $port] }
foreach port [get_ports {scan_in* scan_out*}] { lappend east [get_name $port] }
set east_pitch [snap [expr {$core_h / ([llength $east] + 1)}] $m4_pitch]
set y [expr {[snap [expr {$core_margin + $core_h - $east_pitch}] $m4_pitch] + 0.012}]
foreach port $east {
  pin_at $port M4 $die_w $y
  set y [expr {$y - $east_pitch}]
}

# Keep core_clk at mid-height, where the core's tree is rooted.
pin_at core_clk M4 $die_w [expr {[snap [expr {$die_h / 2}] $m4_pitch] + 0.012}]

# Macros
# Banks face each other in pairs across a logic channel, flow 0 in the
# north half under the feedthrough band and flow 1 flush with the south
# edge. The single-port SRAMs stand in the east column with their pins
# facing east, towards the record, stream and ring logic.
set ft_flops {}
set ft_buffers {}
foreach port [get_ports {tx_in_data* tx_in_valid}] {
  set name [get_name $port]
  lappend ft_flops {*}[port_flops $name]
  lappend ft_buffers {*}[port_buffers $name]
}
set band_w [expr {$core_w - $rx_w}]
set band_h [expr {[snap [expr {[cell_area [concat $ft_flops $ft_buffers]] / \
  ($band_w * $feedthrough_density)}] $row_h] + $row_h}]
note [format "feedthrough band %.2f um high for %d flops" $band_h [llength $ft_flops]]

# Place a macro at a core-relative position, on the row and site grid.
proc put_macro {inst x y orient} {
  global core_margin site_w row_h
  set x [expr {$core_margin + [snap $x $site_w]}]
  set y [expr {$core_margin + [snap $y $row_h]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  note [format "macro %s at %.3f %.3f %s" [$inst getName] $x $y $orient]
}

set banks [dict create]
set single_port [dict create]
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {g_bank\\?\[(\d+)} $name -> index]} {
    dict set banks $index $inst
  } elseif {[string match *u_cw_hist* $name]} {
    dict set single_port codeword $inst
  } elseif {[string match *u_trace* $name]} {
    dict set single_port trace $inst
  }
}

# Give a macro's width and height in um.
proc macro_size {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

lassign [macro_size [dict get $banks 0]] dx dy
lassign [macro_size [dict get $single_port trace]] trace_w trace_h

# Size the channel from the logic of the two banks of a pair, packed a
# little denser than the rest, since the middle rows take any overflow.
set channel [expr {max(8.0, [cell_area [insts_named g_bank*]] / 4 / ($dy * $channel_density))}]
set east_w [expr {max(12.0, [cell_area [concat [insts_named u_trace*] [insts_named u_ring*]]] / \
  ($core_h * $place_density))}]
set sram_x [expr {$core_w - $east_w - $trace_w}]
set fifo_w [expr {[cell_area [insts_named u_fifo_a*]] / ($core_h / 2 * $place_density)}]
set bank_x0 [expr {$rx_w + $fifo_w}]
set pair_w [expr {2 * $dx + $channel}]
set pair_gap [expr {($sram_x - $sram_pin_halo - $bank_x0 - 2 * $pair_w) / 2}]
if {$pair_gap < 2 * $macro_halo} {
  error [format "bank pairs do not fit: %.1f um between pairs" $pair_gap]
}
note [format "FIFO column %.1f um, bank channel %.1f um, pairs %.1f um apart, SRAM column at %.1f um" \
  $fifo_w $channel $pair_gap $sram_x]
foreach {flow y} [list 0 [expr {$core_h - $band_h - $macro_halo - $dy}] 1 0] {
  for {set pair 0} {$pair < 2} {incr pair} {
    set x [expr {$bank_x0 + $pair * ($pair_w + $pair_gap)}]
    set west [expr {4 * $flow + 2 * $pair}]
    put_macro [dict get $banks $west] $x $y MY
    put_macro [dict get $banks [expr {$west + 1}]] [expr {$x + $dx + $channel}] $y R0
  }
}
put_macro [dict get $single_port trace] $sram_x 0 MY
put_macro [dict get $single_port codeword] $sram_x [expr {$trace_h + 2 * $macro_halo}] MY
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# Make an exclusive region from core-relative um and move cells into it.
proc fence {name x0 y0 x1 y1 members} {
  global block dbu core_margin
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set box {}
  foreach value [list $x0 $y0 $x1 $y1] {
    lappend box [expr {round(($core_margin + $value) * $dbu)}]
  }
  odb::dbBox_create $region {*}$box
  # The placers keep only a group's members inside a region.
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $region addInst $inst
    $group addInst $inst
  }
  note [format "fence %s: %d cells in %.2f x %.2f um" $name [llength $members] \
    [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# Capture fences
# Each lane's capture flops and pin buffers go in an exclusive region
# beside its pins, one row beyond the pins at each end, so that every bit
# has the same route from pin to flop.
foreach lane $lanes {
  lassign $lane data index top bottom
  set members {}
  for {set bit 0} {$bit < 80} {incr bit} {
    set port "$data\[[expr {80 * $index + $bit}]\]"
    lappend members {*}[port_flops $port] {*}[port_buffers $port]
  }
  set y0 [snap [expr {$bottom - $core_margin - $row_h}] $row_h]
  set y1 [expr {[snap [expr {$top - $core_margin}] $row_h] + 2 * $row_h}]
  set x1 [snap [expr {[cell_area $members] / (($y1 - $y0) * $capture_density)}] $site_w]
  fence "capture_${data}_$index" 0 $y0 $x1 $y1 $members
}

# Feedthrough band
fence feedthrough_band $rx_w [expr {$core_h - $band_h}] $core_w $core_h \
  [concat $ft_flops $ft_buffers]

# Taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_floorplan
