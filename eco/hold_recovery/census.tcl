# Hold cell census

# Reads DB with the parasitics in SPEF at FF, in the functional mode as
# sign-off reads it, and writes OUT (one line a hold cell) and OUT.summary.
source flow/fea.tcl
read_libraries {fast FF}
read_db $::env(DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/fea_func.sdc
read_sdc eco/port_slew/port_slew.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set out_file $::env(OUT)

# Hold cells
# Hold repair names its cells hold<N>, and the tree stage names the
# receive capture pads rx_pad_<N>.
proc is_hold {inst} {
  regexp {(^|/)(hold\d+|rx_pad_\w+)$} [$inst getName]
}
proc is_pad {inst} {
  string match rx_pad_* [$inst getName]
}

set holds {}
foreach inst [$block getInsts] {
  if {[is_hold $inst]} {
    lappend holds $inst
  }
}
note "[llength $holds] hold cells"

proc is_iterm {term} {
  string match *_p_odb__dbITerm $term
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc term_name {term} {
  if {![is_iterm $term]} {
    return [$term getName]
  }
  return [[$term getInst] getName]/[[$term getMTerm] getName]
}

# Group the hold cells into trees, each under the first driver that is not
# a hold cell, with the pins that the tree feeds.
set root_of {}
foreach inst $holds {
  set cell $inst
  set depth 1
  while 1 {
    set driver [driver_of [[$cell findITerm A] getNet]]
    if {$driver eq "NULL"} {
      error "[$cell getName] has an undriven input"
    }
    if {[is_iterm $driver] && [is_hold [$driver getInst]]} {
      set cell [$driver getInst]
      incr depth
      continue
    }
    break
  }
  dict lappend root_of [term_name $driver] $inst
  set depth_of([$inst getName]) $depth
  set root_term([term_name $driver]) $driver
}

proc sinks_of {inst} {
  set found {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_hold [$iterm getInst]]} {
      lappend found {*}[sinks_of [$iterm getInst]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# The clock leaf of a flop: the driver of its clock net
proc leaf_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getName] eq "CLK"} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return ""
      }
      set driver [driver_of $net]
      return [expr {$driver eq "NULL" ? "" : [term_name $driver]}]
    }
  }
  return ""
}

set ps 1e12
set uncertainty 10.0
set early 0.95
set late 1.05

# Split an endpoint's hold requirement into its parts, in ps:
# slack, data path delay, delay of hold cells on it, nominal clock skew,
# OCV on the clock paths, CRPR credit, uncertainty, hold time.
proc clock_pin_arrival {pin_name edge} {
  set value [get_property [get_pins $pin_name] arrival_min_$edge]
  if {$value eq "" || ![string is double $value]} {
    error "no clock arrival at $pin_name"
  }
  return $value
}

proc capture_arrival {pin_name edge} {
  set value [get_property [get_pins $pin_name] arrival_max_$edge]
  if {$value eq "" || ![string is double $value]} {
    error "no clock arrival at $pin_name"
  }
  return $value
}

# The parts of an endpoint's hold check, in ps: slack, data path delay from
# the launch clock pin, delay of the hold cells on it, launch clock pin and
# edge, capture clock pin and edge, derated launch and capture arrivals,
# CRPR credit and hold time. Input paths have no launch clock pin.
proc split_path {end} {
  global ps uncertainty
  set points [get_property $end points]
  set slack [expr {[$end slack] * $ps}]
  set hold_delay 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    if {$previous ne "" && ![$pin is_top_level_port]} {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[is_hold $inst] && [sta::pin_direction $pin] eq "output"} {
        set hold_delay [expr {$hold_delay + [get_property $point arrival] - [get_property $previous arrival]}]
      }
    }
    set previous $point
  }
  set start [get_property [lindex $points 0] pin]
  set end_pin [get_full_name [$end pin]]
  set end_cell [file dirname $end_pin]
  set capture_edge [expr {[string match SDFL* [get_property [get_cells $end_cell] ref_name]] ? "fall" : "rise"}]
  set capture_pin [get_full_name [[$end target_clk_path] pin]]
  set capture [expr {[$end target_clk_delay] * $ps}]
  set required [expr {[$end data_required_time] * $ps}]
  set hold_time [expr {[$end margin] * $ps}]
  set crpr [expr {$capture + $uncertainty + $hold_time - $required}]
  set arrival [expr {[$end data_arrival_time] * $ps}]
  # Pin arrivals are read last, since a new query can free the path.
  if {[$start is_top_level_port]} {
    set launch_pin -
    set launch_edge -
    set launch 0.0
  } else {
    set launch_cell [file dirname [get_full_name $start]]
    set launch_pin $launch_cell/CLK
    set launch_edge [expr {[string match SDFL* [get_property [get_cells $launch_cell] ref_name]] ? "fall" : "rise"}]
    set launch [clock_pin_arrival $launch_pin $launch_edge]
  }
  set data [expr {$arrival - $launch}]
  return [list $slack $data $hold_delay $launch_pin $launch_edge $capture_pin $capture_edge $launch $capture $crpr $hold_time]
}

# Classify each tree
# The port behind a driver, through port buffers and hold cells
proc port_of {term {levels 4}} {
  if {[string match *_p_odb__dbNet $term]} {
    foreach bterm [$term getBTerms] {
      return [$bterm getName]
    }
    return ""
  }
  if {![is_iterm $term]} {
    return [$term getName]
  }
  set inst [$term getInst]
  if {$levels == 0 || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return ""
  }
  set net [[$inst findITerm A] getNet]
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return ""
  }
  return [port_of $driver [expr {$levels - 1}]]
}

set out [open $out_file w]
puts $out [join {cell master area_um2 depth class root sink slack_ps data_ps hold_cells_ps skew_ps spread_ps crpr_ps uncertainty_ps hold_time_ps} \t]
set dbu [$block getDbUnitsPerMicron]
set trees {}
dict for {root cells} $root_of {
  set term $root_term($root)
  set port [port_of $term]
  set sinks {}
  foreach cell $cells {
    if {$depth_of([$cell getName]) == 1} {
      lappend sinks {*}[sinks_of $cell]
    }
  }
  set has_pad 0
  foreach cell $cells {
    if {[is_pad $cell]} {
      set has_pad 1
    }
  }
  set kinds {}
  foreach sink $sinks {
    set sink_inst [$sink getInst]
    set pin [[$sink getMTerm] getName]
    if {$has_pad} {
      set kind "receive capture pad"
    } elseif {[string match tx_in* $port]} {
      set kind "tx_in into the feedthrough rank"
    } elseif {[[$sink_inst getMaster] isBlock]} {
      set kind [expr {[regexp {^w(data|d)_in} $pin] ? "SRAM write data" : "SRAM address and control"}]
    } elseif {$pin eq "SI"} {
      if {[is_iterm $term] && [[$term getMTerm] getName] eq "QN"} {
        set kind [expr {[leaf_of [$term getInst]] eq [leaf_of $sink_inst] ? "scan link, one leaf" : "scan link, two leaves"}]
      } else {
        set kind "scan link, chain head"
      }
    } elseif {[leaf_of $sink_inst] ne ""} {
      set kind "functional, flop input"
    } elseif {[string match scan_out* [port_of [[$sink_inst findITerm Y] getNet]]]} {
      set kind "scan link, chain tail"
    } else {
      set kind "functional, through logic"
    }
    dict set kinds $kind 1
  }
  set kinds [dict keys $kinds]
  if {[llength $kinds] == 1} {
    set kind [lindex $kinds 0]
  } elseif {[lsearch -glob $kinds "scan link*"] >= 0} {
    set kind "scan link shared with functional loads"
  } elseif {[lsearch -glob $kinds "SRAM*"] >= 0} {
    set kind "SRAM input shared with functional loads"
  } else {
    set kind "functional, through logic"
  }

  # the worst hold path through the tree
  set worst ""
  set worst_sink "-"
  foreach cell $cells {
    if {$depth_of([$cell getName]) != 1} continue
    set y [get_pins [string map {\\ {}} [$cell getName]]/Y]
    foreach end [find_timing_paths -path_delay min -through $y -group_path_count 1 -endpoint_path_count 1] {
      set sink_name [get_full_name [get_property $end endpoint]]
      set parts [split_path $end]
      if {$worst eq "" || [lindex $parts 0] < [lindex $worst 0]} {
        set worst $parts
        set worst_sink $sink_name
      }
    }
  }
  lappend trees [list $cells $kind $root $worst_sink $worst]
}

# Show that the timer takes off the pessimism of the shared clock path
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded \
  -to [get_pins -hierarchical */SI]

# Nominal clock arrivals: with the OCV derates taken off, the mean of the
# early and late arrival, which still differ by their slews. The clock
# paths' spread is then the derated arrival difference less the skew, and
# CRPR gives back the part of it on the shared path.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach tree $trees {
  lassign $tree cells kind root worst_sink worst
  if {$worst eq ""} {
    set figures [lrepeat 8 -]
  } else {
    lassign $worst slack data hold_delay launch_pin launch_edge capture_pin capture_edge launch capture crpr hold_time
    if {$launch_pin eq "-"} {
      set skew -
      set ocv -
      set crpr -
    } else {
      set launch_nominal [expr {([clock_pin_arrival $launch_pin $launch_edge] + \
                                 [capture_arrival $launch_pin $launch_edge]) / 2}]
      set capture_nominal [expr {([clock_pin_arrival $capture_pin $capture_edge] + \
                                  [capture_arrival $capture_pin $capture_edge]) / 2}]
      set skew [expr {$capture_nominal - $launch_nominal}]
      set ocv [expr {$capture - $launch - $skew}]
    }
    set figures [list $slack $data $hold_delay $skew $ocv $crpr $uncertainty $hold_time]
  }
  foreach cell $cells {
    set master [$cell getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    puts $out [join [list [$cell getName] [$master getName] [format %.4f $area] $depth_of([$cell getName]) \
      $kind $root $worst_sink {*}[lmap v $figures {expr {$v eq "-" ? "-" : [format %.2f $v]}}]] \t]
  }
}
close $out
note "wrote $out_file"

