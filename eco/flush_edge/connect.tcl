# Flush edge ECO, step 1: connect spare cells

source eco/eco.tcl

set base $::env(BASE)
set block [eco_read $base/6_final.odb]
set dbu [$block getDbUnitsPerMicron]

proc inst {name} {
  set found [$::block findInst $name]
  if {$found eq "NULL"} {
    error "no instance $name in the start database"
  }
  return $found
}

proc net_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is on no net"
  }
  return $net
}

proc at {object} {
  if {[$object getObjectType] eq "dbITerm"} {
    lassign [$object getAvgXY] - x y
  } else {
    set box [$object getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc mean_of {objects} {
  set sx 0
  set sy 0
  foreach object $objects {
    lassign [at $object] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $objects]}] [expr {$sy / [llength $objects]}]]
}

proc um_at {point} {
  lassign $point x y
  return [format "(%.2f, %.2f) um" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$net getName] has no cell driver"
}

# The free spare of a master nearest to a point; its input still tied
proc nearest_spare {master point} {
  lassign $point px py
  set best ""
  set best_distance 0
  foreach candidate [$::block getInsts] {
    if {![string match spare_* [$candidate getName]]} continue
    if {[[$candidate getMaster] getName] ne $master} continue
    set tied 1
    foreach iterm [$candidate getITerms] {
      if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" ||
                                     ![string match spare_*_low [[$iterm getNet] getName]])} {
        set tied 0
      }
    }
    if {!$tied} continue
    lassign [at $candidate] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare $master left"
  }
  return $best
}

# Move a pin to another net; the nets on both sides lose their wires
set changed_nets {}
proc move {iterm net} {
  set inst [$iterm getInst]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    lappend ::changed_nets $old
  }
  if {$net ne ""} {
    $iterm connect $net
    lappend ::changed_nets $net
  }
}

# Nets equal to the quad's reset: the reset and its buffered copies
proc reset_nets {start} {
  set equal [list $start]
  for {set i 0} {$i < [llength $equal]} {incr i} {
    foreach iterm [loads [lindex $equal $i]] {
      set output [[$iterm getInst] findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend equal [$output getNet]
      }
    }
  }
  return $equal
}

# Replace the inverter that drives a net with a spare NOR2 of the
# inverter's input and another inverted signal, so that the net becomes
# its old value AND the other signal. The inverter is swept: its input
# joins the spare's tie net. Every load must lie in the named module.
proc gate_inverted {net other module label} {
  set inverter [driver $net]
  if {![string match INV* [[[$inverter getInst] getMaster] getName]]} {
    error "[$net getName] is driven by [[[$inverter getInst] getMaster] getName], not an inverter"
  }
  foreach load [loads $net] {
    if {![string match $module/* [[$load getInst] getName]]} {
      error "[$net getName] also reaches [[$load getInst] getName], outside $module"
    }
  }
  set inverse [net_of [$inverter getInst] A]
  set gate [nearest_spare NOR2x1_ASAP7_75t_L [mean_of [concat [loads $net] [list $inverter]]]]
  set tie [net_of $gate A]
  move [$gate findITerm A] $inverse
  move [$gate findITerm B] $other
  move $inverter ""
  move [$gate findITerm Y] $net
  move [[$inverter getInst] findITerm A] $tie
  [$inverter getInst] setDoNotTouch 1
  $gate setDoNotTouch 0
  lappend ::changed_nets $tie
  note "$label: [$gate getName] at [um_at [at $gate]] drives [$net getName] from [$inverse getName]\
    and [$other getName]; [[$inverter getInst] getName] swept, its input tied to [$tie getName]"
  return $gate
}

global_route -start_incremental

foreach {quad index} {a 0 b 1} {
  set fifo u_fifo_$quad

  # Gate the write valid with the reset's next value, and the read side's
  # hold with wr_hold_q.
  set valid [$block findNet "fifo_wr_valid\\\[$index\\\]"]
  if {$valid eq "NULL"} {
    error "no net fifo_wr_valid\[$index\]"
  }
  set rst_next [net_of [inst u_rst_rx$quad/held\$_DFF_P_] QN]
  gate_inverted $valid $rst_next $fifo "$fifo write valid"
  set hold_seen [$block findNet $fifo/rd_hold_seen]
  set synced [net_of [inst $fifo/u_rd_hold_sync/q\$_DFF_P_] QN]
  if {$hold_seen eq "NULL" || [net_of [[driver $hold_seen] getInst] A] ne $synced} {
    error "$fifo/rd_hold_seen is not the inverse of u_rd_hold_sync/q's output"
  }
  gate_inverted $hold_seen [net_of [inst $fifo/wr_hold_q\$_DFF_P_] QN] $fifo "$fifo read hold seen"

  # Delay the write reset by one edge on a spare flop ahead of the read
  # side's reset synchronizer. The flop keeps the reset's own polarity,
  # as the patched netlist's register does, and a spare inverter turns
  # its inverted output back for the synchronizer.
  set sync [inst $fifo/u_wr_rst_sync/meta\$_DFF_P_]
  set neighbour [inst $fifo/wr_hold_q\$_DFF_P_]
  set flop [nearest_spare SDFHx1_ASAP7_75t_L [mean_of [list $sync $neighbour]]]
  lassign [at $flop] fx fy
  set source ""
  foreach net [reset_nets [$block findNet rx${quad}_rst]] {
    lassign [at [driver $net]] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$source eq "" || $distance < $source_distance} {
      set source $net
      set source_distance $distance
    }
  }
  set flop_tie [net_of $flop D]
  set inverted [odb::dbNet_create $block $fifo/wr_rst_q_n]
  move [$flop findITerm D] $source
  move [$flop findITerm QN] $inverted
  set inverter [nearest_spare INVx1_ASAP7_75t_L [at $flop]]
  set inverter_tie [net_of $inverter A]
  set delayed [odb::dbNet_create $block $fifo/wr_rst_q]
  move [$inverter findITerm A] $inverted
  move [$inverter findITerm Y] $delayed
  move [$sync findITerm D] $delayed
  $inverter setDoNotTouch 0
  lappend changed_nets $inverter_tie
  note "$fifo reset delay: [$flop getName] at [um_at [at $flop]] samples [$source getName] (the quad\
    reset), and [$inverter getName] drives [$delayed getName] into [$sync getName]"

  # Clock the flop from its neighbour's leaf, and put it on the
  # neighbour's scan chain after a flop of the same leaf.
  set leaf [net_of $neighbour CLK]
  move [$flop findITerm CLK] $leaf
  move [$flop findITerm SE] [net_of $neighbour SE]
  set before ""
  foreach iterm [$leaf getITerms] {
    set member [$iterm getInst]
    if {$member eq $flop || [[$iterm getMTerm] getName] ne "CLK"} continue
    set output [$member findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach load [loads [$output getNet]] {
      if {[[$load getMTerm] getName] eq "SI"} {
        lassign [at $member] x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$before eq "" || $distance < $before_distance} {
          set before $member
          set after $load
          set before_distance $distance
        }
      }
    }
  }
  if {$before eq ""} {
    error "no flop on [$leaf getName] drives a scan input directly"
  }
  move [$flop findITerm SI] [net_of $before QN]
  move $after $inverted
  note "  clock [$leaf getName]; scan chain [$before getName] -> [$flop getName] -> [[$after getInst] getName]"

  # Name the flop after the register that it implements.
  $flop rename "$fifo/wr_rst_q\$_DFF_P_"
  $flop setDoNotTouch 0
  lappend changed_nets $flop_tie
}

# Take the wires off every net whose pins changed.
set rewired 0
foreach net [lsort -unique $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rewired
}
global_route -end_incremental
note "$rewired nets rewired: [join [lsort [lmap net [lsort -unique $changed_nets] {$net getName}]] {, }]"
save_stage 1_connect
