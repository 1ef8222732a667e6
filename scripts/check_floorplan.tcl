# Floorplan and scan rules

source flow/fea.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
set file [dict get {floorplan 2_floorplan.odb placed 3_dpl.odb} $stage]
set file [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/$file"}]
if {![file exists $file]} {
  error "missing database $file"
}
puts "checking $file as the $stage stage"

set failures 0

# Print one rule's outcome and count the failures.
proc check {ok rule {detail ""}} {
  global failures
  if {$ok} {
    puts "pass: $rule"
  } else {
    puts "FAIL: $rule $detail"
    incr failures
  }
}

read_libraries
read_db $file
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "applying $::env(CASE)"
  source $::env(CASE)
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Frozen outline and receive strip
lassign $core_size core_w core_h
set want_die [list 0 0 [expr {round(($core_w + 2 * $core_margin) * $dbu)}] \
  [expr {round(($core_h + 2 * $core_margin) * $dbu)}]]
set want_core [list [expr {round($core_margin * $dbu)}] [expr {round($core_margin * $dbu)}] \
  [expr {round(($core_margin + $core_w) * $dbu)}] [expr {round(($core_margin + $core_h) * $dbu)}]]
set have_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set have_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
check [expr {$have_die eq $want_die && $have_core eq $want_core}] \
  [format "die %.3f x %.3f um and core %.3f x %.3f um, as frozen" \
    [expr {$core_w + 2 * $core_margin}] [expr {$core_h + 2 * $core_margin}] $core_w $core_h] \
  [format "(die %.3f x %.3f um, core %.3f x %.3f um)" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]

# Utilization at the floorplan
# Cells and macros over the core, before taps, scan and repair. The core
# is frozen, so a larger synthesis fills it further. The 50% bound leaves
# a little room over release 1.6's 49.4%.
if {$stage eq "floorplan"} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match TAPCELL* [$master getName]]} {
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set percent [expr {100.0 * $used / [$core dx] / [$core dy]}]
  check [expr {$percent >= 47.0 && $percent <= 50.0}] \
    "utilization 47% to 50% at the floorplan" [format "(%.1f%%)" $percent]
  set shape [expr {double([$core dx]) / [$core dy]}]
  check [expr {abs($shape - 1.3) <= 0.02}] "core 1.3:1, long edges north and south" \
    [format "(%.3f)" $shape]
}

# Macros: inside the core, R0 or MY, apart, with a clear halo
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {![string match TAPCELL* [[$inst getMaster] getName]]} {
    lappend cells $inst
  }
}
check [expr {[llength $macros] == 10}] "ten SRAMs" "([llength $macros])"
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && \
    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name inside the core"
  check [expr {[$inst getOrient] in {R0 MY}}] "$name orientation R0 or MY" "([$inst getOrient])"
}

if {$stage eq "placed"} {
  # Find cells that lie inside a macro's halo.
  set intruders 0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    foreach macro $macros {
      set box [$macro getBBox]
      if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && \
          $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
        incr intruders
      }
    }
  }
  check [expr {$intruders == 0}] "no cell inside a macro's $macro_halo um halo" "($intruders cells)"

  # Fences: every member placed inside its region
  # The placers honour a region only through its group, so a region whose
  # members have no group is left unheld without any warning.
  set regions [$block getRegions]
  check [expr {[llength $regions] == 9}] "nine fences, eight capture lanes and the feedthrough band" \
    "([llength $regions])"
  foreach region $regions {
    set box [lindex [$region getBoundaries] 0]
    set members [$region getRegionInsts]
    set outside 0
    foreach inst $members {
      set cell [$inst getBBox]
      if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || \
          [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
        incr outside
      }
    }
    check [expr {[llength $members] > 0 && $outside == 0}] "[$region getName] holds its members" \
      "($outside of [llength $members] outside)"
  }
}

# Macros apart by their halos
set overlaps 0
foreach inst $macros {
  foreach other $macros {
    if {$other eq $inst} continue
    set a [$inst getBBox]
    set b [$other getBBox]
    if {[$a xMin] < [$b xMax] + $halo && [$b xMin] < [$a xMax] + $halo && \
        [$a yMin] < [$b yMax] + $halo && [$b yMin] < [$a yMax] + $halo} {
      incr overlaps
    }
  }
}
check [expr {$overlaps == 0}] "macros apart by at least one halo" "([expr {$overlaps / 2}] pairs)"

# Pin sides
# Give the edge of a port's pin, and its x and y in um.
proc pin_place {port} {
  global block die dbu
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x <= [$die xMin] + $dbu} {
    set side west
  } elseif {$x >= [$die xMax] - $dbu} {
    set side east
  } elseif {$y >= [$die yMax] - $dbu} {
    set side north
  } else {
    set side south
  }
  return [list $side [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set middle [expr {double([$die yMax] + [$die yMin]) / 2 / $dbu}]
foreach {clock data half} {rxclk_a rxa_data north rxclk_b rxb_data south} {
  set wrong 0
  set previous 1e9
  foreach port [concat $clock [lsort -dictionary [lmap p [get_ports $data*] {get_name $p}]]] {
    lassign [pin_place $port] side x y
    set in_half [expr {$half eq "north" ? $y > $middle : $y < $middle}]
    if {$side ne "west" || !$in_half} {
      incr wrong
    }
    if {$port ne $clock} {
      if {$y >= $previous} {
        incr wrong
      }
      set previous $y
    }
  }
  check [expr {$wrong == 0}] "$data and $clock on the west edge, $half half, lane 0 northmost, bits in order" \
    "($wrong pins)"
}

set wrong 0
foreach port [get_ports {tx_in_data* tx_in_valid}] {
  set in [get_name $port]
  set out [string map {tx_in tx_out} $in]
  lassign [pin_place $in] in_side in_x
  lassign [pin_place $out] out_side out_x
  if {$in_side ne "north" || $out_side ne "south" || abs($in_x - $out_x) > 0.001} {
    incr wrong
  }
}
check [expr {$wrong == 0}] "tx_in on the north edge, each tx_out bit under its north pin" "($wrong bits)"

set wrong 0
foreach port [get_ports {rec_* trigger ring_* core_clk *_rst_n test_mode scan_*}] {
  if {[lindex [pin_place [get_name $port]] 0] ne "east"} {
    incr wrong
  }
}
check [expr {$wrong == 0}] "record stream, trigger, ring, core clock, resets and test ports on the east edge" \
  "($wrong pins)"

# Routing layers
# Signals stop at M7. The supply mesh and its block pins are on M8 and M9.
set high 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        incr high
      }
    }
  }
}
check [expr {$high == 0 && $signal_layers eq "M2-M7"}] "signal pins and routing on M7 and below" \
  "($high pins, setting $signal_layers)"
if {$stage eq "placed"} {
  foreach net {VDD VSS} {
    set layers {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    set pin_layers {}
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pin_layers [[$box getTechLayer] getName]
        }
      }
    }
    check [expr {"M8" in $layers && "M9" in $layers && [lsort -unique $pin_layers] eq "M9"}] \
      "$net mesh on M8 and M9, block pins on M9" "(pins on [lsort -unique $pin_layers])"
  }
}

# Scan chains
# Walk each chain from scan_in through SI and QN to scan_out. Repair may
# have put buffers on any net of a chain, so buffers are followed.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

source scripts/spares.tcl

# Give the scan flop that a net reaches through buffers, or the port.
proc chain_next {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      set found [chain_next [[$inst getFirstOutput] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Give the clock port and edge of a flop, through buffers, inverters and
# clock gates.
proc flop_domain {inst} {
  set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "none $edge"
    }
    foreach bterm [$net getBTerms] {
      return "[$bterm getName] $edge"
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return "none $edge"
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
  }
  return "none $edge"
}

# Tell whether a flop is a synchronizer's first stage.
proc is_first_stage {inst} {
  global sync_first_stage
  foreach pattern $sync_first_stage {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

if {$stage eq "placed"} {
  set chain_count [llength [get_ports scan_in*]]
  check [expr {$chain_count == $scan_chains}] "$scan_chains scan chains" "($chain_count ports)"
  set in_chains 0
  for {set index 0} {$index < $chain_count} {incr index} {
    set domains {}
    set length 0
    set last ""
    set next [chain_next [[$block findBTerm "scan_in\[$index\]"] getNet]]
    while {[lindex $next 0] eq "flop" && $length < 100000} {
      set last [lindex $next 1]
      lappend domains [flop_domain $last]
      incr length
      set next [chain_next [[$last findITerm QN] getNet]]
    }
    incr in_chains $length
    set domains [lsort -unique $domains]
    set reaches [expr {$next eq [list port "scan_out\[$index\]"]}]
    set first_stage [expr {$last ne "" && [is_first_stage $last]}]
    check [expr {$length > 0 && $reaches && [llength $domains] == 1 && !$first_stage}] \
      "chain $index: $length flops on $domains, ends on scan_out\[$index\], not on a synchronizer's first stage" \
      "(reaches [lindex $next 1], first stage $first_stage)"
  }

  set flops 0
  set spares 0
  foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      if {[tied_spare $inst]} {
        incr spares
      } else {
        incr flops
      }
    }
  }
  check [expr {$in_chains == $flops}] "every scan flop on a chain, tied spare flops aside" \
    "($in_chains of $flops; $spares tied spares)"
}

# Tap and end cells where the floorplan put them
# Every row segment has one at each end and none further than twice the
# tap distance from the next.
if {$stage eq "placed"} {
  set tap_gap_limit 50.0
  set taps_by_y [dict create]
  foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend taps_by_y [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set worst_gap 0.0
  set wide_gaps 0
  set open_ends 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y [$row_box yMin]
    set taps {}
    if {[dict exists $taps_by_y $y]} {
      foreach tap [lsort -integer -index 0 [dict get $taps_by_y $y]] {
        if {[lindex $tap 0] >= [$row_box xMin] && [lindex $tap 1] <= [$row_box xMax]} {
          lappend taps $tap
        }
      }
    }
    if {[llength $taps] == 0 || [lindex $taps 0 0] != [$row_box xMin] || [lindex $taps end 1] != [$row_box xMax]} {
      incr open_ends
    }
    set previous ""
    foreach tap $taps {
      if {$previous ne ""} {
        set gap [expr {double([lindex $tap 0] - $previous) / $dbu}]
        set worst_gap [expr {max($worst_gap, $gap)}]
        if {$gap > $tap_gap_limit} {
          incr wide_gaps
        }
      }
      set previous [lindex $tap 1]
    }
  }
  check [expr {$open_ends == 0 && $wide_gaps == 0}] \
    "tap cells at both ends of every row and at most $tap_gap_limit um apart" \
    [format "(%d row ends without one, %d gaps over the limit, widest %.1f um)" $open_ends $wide_gaps $worst_gap]
}

if {$failures > 0} {
  puts "floorplan check: $failures rules failed"
  exit 1
}
puts "floorplan check: all rules passed"
