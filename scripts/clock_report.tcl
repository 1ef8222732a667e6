# Clock tree insertion, skew and slew

source flow/fea.tcl

set file [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/4_cts.odb"}]
set stage [file rootname [file tail $file]]
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "build/reports"}]
set case_file [expr {[info exists ::env(CASE)] ? $::env(CASE) : ""}]
if {$case_file ne ""} {
  append stage .[file rootname [file tail $case_file]]
}
file mkdir $reports/clocks

# Run each corner in its own session
# With both corners loaded, the latencies of one corner leak into the
# other, so this file runs itself once for each corner.
if {![info exists ::env(CORNER)]} {
  set failed {}
  foreach corner {slow fast} {
    set ::env(CORNER) $corner
    if {[catch {exec openroad -exit -no_init [info script] >@ stdout 2>@ stderr}]} {
      lappend failed $corner
    }
  }
  if {[llength $failed] > 0} {
    puts "CLOCK REPORT FAIL: [join $failed { and }]"
    exit 1
  }
  puts "CLOCK REPORT PASS"
  exit 0
}

set corner $::env(CORNER)
set table $reports/clocks/$stage.$corner.txt
if {![file exists $file]} {
  puts "FAIL: missing database $file"
  exit 1
}
puts "reading $file at the $corner corner"

# Set the targets, in ps
set skew_limit 80
set insertion_limit 350
set capture_insertion_aim 190

# Read the clock-path transition limit from the constraints
set slew_limit ""
foreach sdc [glob constraints/*.sdc] {
  set handle [open $sdc]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_max_transition\s+(.*)$} $line -> arguments] && [string match *-clock_path* $arguments]} {
      regexp {(?:^|\s)([0-9.]+)(?:\s|$)} $arguments -> value
      if {$slew_limit eq "" || $value < $slew_limit} {
        set slew_limit $value
      }
    }
  }
  close $handle
}

# Load one corner in functional mode
read_libraries [dict create $corner [dict get {slow SS fast FF} $corner]]
read_db $file
set ::clock_tree_built 1
read_sdc constraints/fea_func.sdc
set_resistances
if {$case_file ne ""} {
  puts "applying $case_file"
  source $case_file
}
if {$slew_limit eq ""} {
  puts "no clock-path transition limit in the constraints, slew reported only"
}

# Extract a routed database, or estimate a placed one with the clock
# wires on M5, as the flow does
set_wire_rc -clock -layer M5
stage_parasitics
set_propagated_clock [all_clocks]

# Walk a clock network from its port through buffers, inverters and
# clock gates. Give every pin on it and every sink with its inversions.
proc clock_network {clock} {
  set pins {}
  set sinks {}
  set root [[[ord::get_db_block] findBTerm $clock] getNet]
  set front [list [list [get_nets [$root getName]] 0]]
  set seen {}
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      lassign $item net parity
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[sta::object_type $pin] ne "Pin"} continue
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        lappend pins $pin
        if {[get_property $pin direction] ne "input"} continue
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
  return [list $pins $sinks]
}

# Give the lowest and highest nominal latency of a set of sinks, the
# highest late latency and the pins at both ends.
proc latency_range {entries} {
  set by_nominal [lsort -real -index 0 $entries]
  set late [lindex [lsort -real -index 1 $entries] end 1]
  return [list [lindex $by_nominal 0 0] [lindex $by_nominal end 0] $late \
    [lindex $by_nominal 0 2] [lindex $by_nominal end 2]]
}

# Measure each clock
# The nominal latency lies midway between the early and late arrivals,
# which carry the constraints' 5% derate either way.
set failures {}
set rows {}
foreach clock {core_clk rxclk_a rxclk_b ring_clk} {
  set half [expr {1e12 * [lindex [[get_clocks $clock] waveform] 1]}]
  lassign [clock_network $clock] pins sinks

  # Read the latency of every sink at its active edge
  set registers {}
  set srams {}
  set captures {}
  foreach sink $sinks {
    lassign $sink pin cell master parity
    set falling [regexp {^(SDFL|DFFL)} $master]
    set transition [expr {$falling ? "fall" : "rise"}]
    set offset [expr {($falling ^ $parity) ? $half : 0.0}]
    set early [expr {[get_property $pin arrival_min_$transition] - $offset}]
    set late [expr {[get_property $pin arrival_max_$transition] - $offset}]
    set entry [list [expr {($early + $late) / 2}] $late [get_full_name $pin]]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      lappend srams $entry
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      lappend registers $entry
      if {[regexp {^u_quad_[ab]/g_lane\[\d\]\.u_cap/(rise|fall)_q\[} [get_full_name $cell]]} {
        lappend captures $entry
      }
    }
  }
  if {[llength $registers] == 0} {
    lappend failures "$clock reaches no register"
    continue
  }

  # Check that the walk reached every register of the clock
  set expected 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr expected
    }
  }
  if {$expected != [llength $registers]} {
    lappend failures "$clock tree reaches [llength $registers] of its $expected registers"
  }

  # Judge insertion and skew at the register clock pins
  lassign [latency_range $registers] low high late first last
  set skew [expr {$high - $low}]
  if {$high > $insertion_limit} {
    lappend failures [format "%s insertion %.1f ps over %d ps at %s" $clock $high $insertion_limit $last]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.1f ps over %d ps, from %s to %s" $clock $skew $skew_limit \
      $first $last]
  }
  set row [format "%-9s %5d %7.1f %7.1f %7.1f %7.1f" $clock [llength $registers] $low $high $late $skew]

  # Judge the SRAM clock pins
  if {[llength $srams] > 0} {
    lassign [latency_range $srams] sram_low sram_high - - sram_last
    append row [format "  %3d %7.1f %7.1f" [llength $srams] $sram_low $sram_high]
    if {$sram_high > $insertion_limit} {
      lappend failures [format "%s insertion %.1f ps over %d ps at %s" $clock $sram_high \
        $insertion_limit $sram_last]
    }
  } else {
    append row [format "  %3d %7s %7s" 0 - -]
  }

  # Hold the capture flops to their aim at the slow corner
  if {[llength $captures] > 0} {
    lassign [latency_range $captures] capture_low capture_high - - capture_last
    append row [format "  %3d %7.1f %7.1f" [llength $captures] $capture_low $capture_high]
    if {$corner eq "slow" && $capture_high > $capture_insertion_aim} {
      lappend failures [format "%s capture insertion %.1f ps over %d ps at %s" $clock \
        $capture_high $capture_insertion_aim $capture_last]
    }
  } else {
    append row [format "  %3d %7s %7s" 0 - -]
  }

  # Read the slew at every pin of the tree
  set worst_slew 0.0
  set worst_pin ""
  set over 0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew_limit ne "" && $slew > $slew_limit} {
      incr over
    }
  }
  if {$over > 0} {
    lappend failures [format "%s slew over %s ps at %d pins, worst %.1f ps at %s" $clock \
      $slew_limit $over $worst_slew $worst_pin]
  }
  lappend rows [format "%s  %5d %7.1f" $row [llength $pins] $worst_slew]
}

# Print and save the table
set lines [list "Clock trees of $file at the $corner corner, nominal latency in ps" \
  [format "%-9s %5s %7s %7s %7s %7s  %19s  %19s  %13s" "" "" "" "" "late" "" SRAM "capture flops" "tree"] \
  [format "%-9s %5s %7s %7s %7s %7s  %3s %7s %7s  %3s %7s %7s  %5s %7s" clock flops min max max skew \
    pins min max flops min max pins slew] {*}$rows \
  [format "limits: skew %d, insertion %d, capture insertion %d at the slow corner, clock slew %s" \
    $skew_limit $insertion_limit $capture_insertion_aim [expr {$slew_limit eq "" ? "none" : $slew_limit}]]]
foreach failure $failures {
  lappend lines "FAIL: $failure"
}
set handle [open $table w]
foreach line $lines {
  puts $line
  puts $handle $line
}
close $handle
puts "table written to $table"
if {[llength $failures] > 0} {
  exit 1
}
