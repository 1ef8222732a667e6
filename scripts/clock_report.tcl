# Clock tree insertion, skew and slew

source flow/fea.tcl

set file [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/6_final.odb"}]
set stage [file rootname [file tail $file]]
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "$build/reports"}]
set case_file [expr {[info exists ::env(CASE)] ? $::env(CASE) : ""}]
set subject $file
if {$case_file ne ""} {
  append stage .[file rootname [file tail $case_file]]
  append subject " with $case_file applied"
}
set folder $reports/clocks
file mkdir $folder

# Set the targets, in ps
# The capture bound is the hold limit of the receive trees at SS from the
# DDR capture window with padded pin paths. The 190 ps aim is a design
# figure and is shown, not judged.
set skew_limit 80
set insertion_limit 350
set capture_bound 257
set capture_aim 190
set slew_limit 60
set clocks {core_clk rxclk_a rxclk_b ring_clk}
set captures_per_quad 640
set corner_tags {slow SS fast FF typical TT}

# Name the fields of each kind of record
set record_fields {
  tree {registers expected srams others sinks}
  latency {count min max first last}
  slew {count worst over pin}
}

# Read the records of one corner's session. Every line must parse and
# the last must be "end", or the session counts as broken.
proc read_records {path} {
  global record_fields
  if {![file exists $path]} {
    return [list {} [list "no figures were written"]]
  }
  set handle [open $path]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  set records {}
  set problems {}
  if {[lindex $lines end] eq "end"} {
    set lines [lrange $lines 0 end-1]
  } else {
    lappend problems "the figures end early"
  }
  foreach line $lines {
    if {[catch {lassign $line name values; dict size $values}] || [llength $line] != 2
        || ![dict exists $record_fields [lindex $name 0]]} {
      lappend problems "unparsed line: $line"
      continue
    }
    set known [llength $problems]
    foreach field [dict get $record_fields [lindex $name 0]] {
      if {![dict exists $values $field]} {
        lappend problems "no $field in: $line"
      } elseif {$field ni {first last pin} && ![string is double -strict [dict get $values $field]]} {
        lappend problems "$field is no number in: $line"
      }
    }
    if {[llength $problems] == $known} {
      dict set records $name $values
    }
  }
  return [list $records $problems]
}

# Run each corner in its own session, then judge
# With two corners loaded, the latencies of one corner leak into the
# other. Skew and insertion are judged at SS and FF, clock-pin slew at TT.
if {![info exists ::env(CORNER)]} {
  set failures {}
  set records {}
  foreach corner {slow fast typical} {
    set tag [dict get $corner_tags $corner]
    set path $folder/$stage.$corner.figures
    file delete $path
    puts "clock report: $tag session"
    set ::env(CORNER) $corner
    if {[catch {exec openroad -exit -no_init [info script] >@ stdout 2>@ stderr}]} {
      lappend failures "the $tag session stopped with an error"
    }
    lassign [read_records $path] corner_records problems
    foreach problem $problems {
      lappend failures "$tag figures: $problem"
    }
    dict for {name values} $corner_records {
      dict set records [list $tag {*}$name] $values
    }
  }

  # Judge the latency at every sink, SRAM clock pins included
  set lines [list "Clock trees of $subject, latency from the clock port in ps" "" \
    [format "%-6s %-9s %6s %5s %7s %7s %7s  %7s %7s  %s" corner clock flops SRAM min max skew \
      "SRAM min" max result]]
  foreach tag {SS FF} {
    foreach clock $clocks {
      set key [list $tag tree $clock]
      if {![dict exists $records $key] || ![dict exists $records [list $tag latency $clock all]]} {
        lappend failures "no latency figures for $clock at $tag"
        lappend lines [format "%-6s %-9s %s" $tag $clock "missing"]
        continue
      }
      set tree [dict get $records $key]
      set all [dict get $records [list $tag latency $clock all]]
      set problems {}
      if {[dict get $tree registers] != [dict get $tree expected]} {
        lappend problems [format "%s tree reaches %d of its %d registers at %s" $clock \
          [dict get $tree registers] [dict get $tree expected] $tag]
      }
      if {[dict get $tree others] > 0} {
        lappend problems [format "%s has %d sinks that are neither registers nor SRAM clock pins at %s" \
          $clock [dict get $tree others] $tag]
      }
      set skew [expr {[dict get $all max] - [dict get $all min]}]
      if {[dict get $all max] > $insertion_limit} {
        lappend problems [format "%s insertion %.1f ps over %d ps at %s, %s" $clock \
          [dict get $all max] $insertion_limit $tag [dict get $all last]]
      }
      if {$skew > $skew_limit} {
        lappend problems [format "%s skew %.1f ps over %d ps at %s, from %s to %s" $clock $skew \
          $skew_limit $tag [dict get $all first] [dict get $all last]]
      }
      set sram_columns [format "%7s %7s" - -]
      if {[dict get $tree srams] > 0} {
        set sram_key [list $tag latency $clock srams]
        if {[dict exists $records $sram_key]} {
          set srams [dict get $records $sram_key]
          set sram_columns [format "%7.1f %7.1f" [dict get $srams min] [dict get $srams max]]
        } else {
          lappend problems "no SRAM clock pin figures for $clock at $tag"
        }
      }
      lappend lines [format "%-6s %-9s %6d %5d %7.1f %7.1f %7.1f  %s  %s" $tag $clock \
        [dict get $tree registers] [dict get $tree srams] [dict get $all min] [dict get $all max] \
        $skew $sram_columns [expr {[llength $problems] ? "FAIL" : "pass"}]]
      lappend failures {*}$problems
    }
  }
  lappend lines "limits: insertion $insertion_limit ps, skew $skew_limit ps over every sink"

  # Judge the capture flops of the receive quads
  lappend lines "" "Receive capture insertion in ps, bound $capture_bound ps at SS (aim $capture_aim ps, not judged)" "" \
    [format "%-6s %-9s %6s %7s %7s %7s  %s" corner clock flops min max bound result]
  foreach tag {SS FF} {
    foreach clock {rxclk_a rxclk_b} {
      set key [list $tag latency $clock captures]
      if {![dict exists $records $key]} {
        lappend failures "no capture flop figures for $clock at $tag"
        lappend lines [format "%-6s %-9s %s" $tag $clock "missing"]
        continue
      }
      set captures [dict get $records $key]
      set result pass
      if {[dict get $captures count] != $captures_per_quad} {
        lappend failures [format "%s has %d capture flops at %s, not %d" $clock \
          [dict get $captures count] $tag $captures_per_quad]
        set result FAIL
      }
      set bound -
      if {$tag eq "SS"} {
        set bound $capture_bound
        if {[dict get $captures max] > $capture_bound} {
          lappend failures [format "%s capture insertion %.1f ps over %d ps at SS, %s" $clock \
            [dict get $captures max] $capture_bound [dict get $captures last]]
          set result FAIL
        }
        if {$result eq "pass" && [dict get $captures max] > $capture_aim} {
          set result [format "pass, %.1f ps over the aim" [expr {[dict get $captures max] - $capture_aim}]]
        }
      }
      lappend lines [format "%-6s %-9s %6d %7.1f %7.1f %7s  %s" $tag $clock [dict get $captures count] \
        [dict get $captures min] [dict get $captures max] $bound $result]
    }
  }

  # Judge the slew at the sink clock pins
  lappend lines "" "Clock-pin slew at TT in ps, limit $slew_limit ps" "" \
    [format "%-9s %6s %7s %5s  %-7s %s" clock pins worst over result "worst pin"]
  foreach clock $clocks {
    set key [list TT slew $clock]
    if {![dict exists $records $key]} {
      lappend failures "no slew figures for $clock at TT"
      lappend lines [format "%-9s %s" $clock "missing"]
      continue
    }
    set slew [dict get $records $key]
    set result pass
    if {[dict get $slew worst] > $slew_limit} {
      lappend failures [format "%s clock-pin slew %.1f ps over %d ps at TT, %d pins over, worst %s" \
        $clock [dict get $slew worst] $slew_limit [dict get $slew over] [dict get $slew pin]]
      set result FAIL
    }
    lappend lines [format "%-9s %6d %7.1f %5d  %-7s %s" $clock [dict get $slew count] \
      [dict get $slew worst] [dict get $slew over] $result [dict get $slew pin]]
  }

  # Print and save the report
  lappend lines ""
  foreach failure $failures {
    lappend lines "FAIL: $failure"
  }
  lappend lines [expr {[llength $failures] ? "CLOCK REPORT FAIL" : "CLOCK REPORT PASS"}]
  set report $folder/$stage.txt
  set handle [open $report w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
  puts "report written to $report"
  exit [expr {[llength $failures] > 0}]
}

# Load one corner in functional mode
set corner $::env(CORNER)
set tag [dict get $corner_tags $corner]
puts "reading $file at $tag"
read_libraries [dict create $corner $tag]
read_db $file
set ::clock_tree_built 1
read_sdc constraints/fea_func.sdc
set_resistances
if {$case_file ne ""} {
  puts "applying $case_file"
  source $case_file
}

# Extract the routed wires
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  puts "$file is not routed, so there are no wires to extract"
  exit 1
}
puts "extracting the routed wires"
stage_parasitics
set_propagated_clock [all_clocks]

# Walk a clock network from its port through buffers, inverters and
# clock gates. Give every sink with its inversions.
proc clock_sinks {clock} {
  set sinks {}
  set root [[[ord::get_db_block] findBTerm $clock] getNet]
  set front [list [list [get_nets [$root getName]] 0]]
  set seen {}
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      lassign $item net parity
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[sta::object_type $pin] ne "Pin" || [get_property $pin direction] ne "input"} continue
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set port [get_property $pin lib_pin_name]
        if {[regexp {^(BUF|HB|CKBUF|INV|CKINV|ICG)} $master -> kind] && $port in {A CLK}} {
          set out [get_pins -of_objects $cell -filter "direction == output"]
          set flip [expr {[string match *INV $kind] ? 1 - $parity : $parity}]
          set out_net [get_nets -quiet -of_objects $out]
          if {$out_net ni {"" NULL}} {
            lappend next [list $out_net $flip]
          }
        } else {
          lappend sinks [list $pin $cell $master $parity]
        }
      }
    }
    set front $next
  }
  return $sinks
}

# Give count, lowest and highest latency of a set of sinks with the pins
# at both ends.
proc latency_range {entries} {
  set sorted [lsort -real -index 0 $entries]
  return [dict create count [llength $sorted] min [format %.1f [lindex $sorted 0 0]] \
    max [format %.1f [lindex $sorted end 0]] first [lindex $sorted 0 1] last [lindex $sorted end 1]]
}

# Measure each clock
# The latency lies midway between the early and late arrivals, which
# carry the constraints' 5% derate either way. A sink that takes the
# falling edge counts from that edge.
set records {}
foreach clock $clocks {
  set half [expr {1e12 * [lindex [[get_clocks $clock] waveform] 1]}]
  set registers {}
  set srams {}
  set captures {}
  set others 0
  set slews {}
  foreach sink [clock_sinks $clock] {
    lassign $sink pin cell master parity
    set name [get_full_name $pin]
    set falling [regexp {^(SDFL|DFFL)} $master]
    set transition [expr {$falling ? "fall" : "rise"}]
    set offset [expr {($falling ^ $parity) ? $half : 0.0}]
    set early [expr {[get_property $pin arrival_min_$transition] - $offset}]
    set late [expr {[get_property $pin arrival_max_$transition] - $offset}]
    set entry [list [expr {($early + $late) / 2}] $name]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      lappend srams $entry
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      lappend registers $entry
      if {[regexp {^u_quad_[ab]/g_lane\[\d\]\.u_cap/(rise|fall)_q\[} [get_full_name $cell]]} {
        lappend captures $entry
      }
    } else {
      incr others
      puts "  $clock reaches $name of $master"
      continue
    }
    lappend slews [list [get_property $pin slew_max] $name]
  }

  # Count the registers that timing assigns to this clock
  set expected 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr expected
    }
  }
  puts "$clock: [llength $registers] of $expected registers, [llength $srams] SRAM clock pins,\
    [llength $captures] capture flops"
  lappend records [list [list tree $clock] [dict create registers [llength $registers] \
    expected $expected srams [llength $srams] others $others sinks [llength $slews]]]
  if {[llength $registers] + [llength $srams] == 0} continue

  # Sum up latency at SS and FF, slew at TT
  if {$corner ne "typical"} {
    lappend records [list [list latency $clock all] [latency_range [concat $registers $srams]]]
    if {[llength $srams] > 0} {
      lappend records [list [list latency $clock srams] [latency_range $srams]]
    }
    if {[llength $captures] > 0} {
      lappend records [list [list latency $clock captures] [latency_range $captures]]
    }
  } else {
    set sorted [lsort -real -index 0 $slews]
    set over 0
    foreach item $sorted {
      if {[lindex $item 0] > $slew_limit} {
        incr over
      }
    }
    lappend records [list [list slew $clock] [dict create count [llength $sorted] \
      worst [format %.1f [lindex $sorted end 0]] over $over pin [lindex $sorted end 1]]]
  }
}

# Write the figures for the judging session
set handle [open $folder/$stage.$corner.figures w]
foreach record $records {
  puts $handle $record
}
puts $handle end
close $handle
puts "figures written to $folder/$stage.$corner.figures"
