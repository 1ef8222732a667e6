# Per-lane capture skew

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
set table_file [expr {[info exists ::env(TABLE)] ? $::env(TABLE) : ""}]
set run [expr {[info exists ::env(RUN)] ? $::env(RUN) : ""}]
set folder $reports/capture_skew
file mkdir $folder

# Set the limit, in ps
set spread_limit 50
set lanes {A0 A1 A2 A3 B0 B1 B2 B3}
set flops_per_lane 160
set corner_tags {slow SS fast FF}

# Read the records of one corner's session. Every line must parse and
# the last must be "end", or the session counts as broken.
proc read_records {path} {
  set fields {lane {flops min max spread} problem {text}}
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
        || ![dict exists $fields [lindex $name 0]]} {
      lappend problems "unparsed line: $line"
      continue
    }
    set kind [lindex $name 0]
    set known [llength $problems]
    foreach field [dict get $fields $kind] {
      if {![dict exists $values $field]} {
        lappend problems "no $field in: $line"
      } elseif {$kind eq "lane" && ![string is double -strict [dict get $values $field]]} {
        lappend problems "$field is no number in: $line"
      }
    }
    if {[llength $problems] > $known} {
      continue
    } elseif {$kind eq "problem"} {
      lappend problems [dict get $values text]
    } else {
      dict set records [lindex $name 1] $values
    }
  }
  return [list $records $problems]
}

# Run each corner in its own session, then judge every lane
if {![info exists ::env(CORNER)]} {
  if {$table_file ne "" && ($run eq "" || $case_file ne "")} {
    puts "CAPTURE SKEW FAIL: the table needs the run of the database (RUN) and no test case"
    exit 1
  }
  set failures {}
  set figures {}
  foreach corner {slow fast} {
    set tag [dict get $corner_tags $corner]
    set path $folder/$stage.$corner.figures
    file delete $path
    puts "capture skew: $tag session"
    set ::env(CORNER) $corner
    if {[catch {exec openroad -exit -no_init [info script] >@ stdout 2>@ stderr}]} {
      lappend failures "the $tag session stopped with an error"
    }
    lassign [read_records $path] records problems
    foreach problem $problems {
      lappend failures "$tag: $problem"
    }
    dict set figures $tag $records
  }

  # Judge the spread of each lane at both corners
  set lines [list "Capture skew of $subject: spread of data delay minus clock arrival (d - c) in ps" "" \
    [format "%-5s %9s %9s %17s %17s  %s" lane "SS spread" "FF spread" "SS d - c" "FF d - c" result]]
  set rows {}
  foreach lane $lanes {
    set row [list $lane]
    set result pass
    foreach tag {SS FF} {
      if {![dict exists $figures $tag $lane]} {
        lappend failures "no figures for lane $lane at $tag"
        set result FAIL
        lappend row - -
        continue
      }
      set values [dict get $figures $tag $lane]
      if {[dict get $values flops] != $flops_per_lane} {
        lappend failures [format "lane %s has %d capture flops measured at %s, not %d" $lane \
          [dict get $values flops] $tag $flops_per_lane]
        set result FAIL
      }
      if {[dict get $values spread] > $spread_limit} {
        lappend failures [format "lane %s spread %.1f ps over %d ps at %s" $lane \
          [dict get $values spread] $spread_limit $tag]
        set result FAIL
      }
      lappend row [format %.1f [dict get $values spread]] \
        [format "%.1f to %.1f" [dict get $values min] [dict get $values max]]
    }
    lassign $row - ss_spread ss_range ff_spread ff_range
    lappend rows [list $lane $ss_spread $ff_spread $ss_range $ff_range $result]
    lappend lines [format "%-5s %9s %9s %17s %17s  %s" $lane $ss_spread $ff_spread $ss_range $ff_range $result]
  }
  lappend lines "limit: $spread_limit ps per lane at SS and FF" ""

  # Write the table for the documents
  # A table with a lane missing would read as a result, so none is
  # written then.
  set complete 1
  foreach row $rows {
    if {"-" in $row} {
      set complete 0
    }
  }
  if {$table_file ne "" && !$complete} {
    lappend failures "$table_file not written, since lanes are missing"
  } elseif {$table_file ne ""} {
    set digest [string range [lindex [exec sha256sum $file] 0] 0 11]
    set out [open $table_file w]
    fconfigure $out -encoding utf-8
    puts $out ".. Generated by scripts/capture_skew.tcl from $file (sha256 $digest) of run $run. Do not edit."
    puts $out ""
    puts $out "Per-lane capture skew"
    puts $out "====================="
    puts $out ""
    puts $out [join [list \
      "Each receive lane has 160 capture flops, its 80 bits on both clock edges." \
      "For every flop the data delay from its pin (d) and the clock insertion (c)" \
      "are read on the extracted wires of run $run, midway between the early and" \
      "late analyses. The spread of d \u2212 c over a lane must stay within $spread_limit ps" \
      "at SS and at FF. All figures are in ps. You regenerate this page with" \
      "``make capture-table RUN=$run`` on the run's database."] "\n"]
    puts $out ""
    puts $out ".. list-table::"
    puts $out "   :header-rows: 1"
    puts $out ""
    foreach row [linsert $rows 0 [list Lane "Spread, SS" "Spread, FF" "d \u2212 c, SS" "d \u2212 c, FF" Result]] {
      set first 1
      foreach cell $row {
        puts $out [expr {$first ? "   * - $cell" : "     - $cell"}]
        set first 0
      }
    }
    close $out
    lappend lines "table written to $table_file"
  }

  # Print and save the report
  foreach failure $failures {
    lappend lines "FAIL: $failure"
  }
  lappend lines [expr {[llength $failures] ? "CAPTURE SKEW FAIL" : "CAPTURE SKEW PASS"}]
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

# Require a built tree
# Before the tree one net carries each receive clock to all its flops.
set leaf [get_nets -of_objects [lindex [all_registers -clock_pins -rise_clock rxclk_a] 0]]
if {[llength [get_pins -of_objects $leaf]] > 200} {
  puts "$file has no receive clock tree"
  exit 1
}
set_propagated_clock [all_clocks]

# Measure every capture flop
# Both figures are nominal, midway between the early and late analyses,
# which carry the constraints' 5% derate either way. The clock arrivals
# are read first, because reading a pin's arrival can free the paths
# that find_timing_paths returned.
set measures {}
set problems {}
foreach quad {a b} {
  set clock rxclk_$quad
  set half [expr {1e12 * [lindex [[get_clocks $clock] waveform] 1]}]
  set data_pins {}
  set arrivals {}
  foreach cell [all_registers -cells -clock $clock] {
    set name [get_full_name $cell]
    set pattern {^u_quad_([ab])/g_lane\[\d\]\.u_cap/(rise|fall)_q\[\d+\]}
    if {[regexp $pattern $name -> owner edge] && $owner eq $quad} {
      lappend data_pins [get_pins -of_objects $cell -filter "lib_pin_name == D"]
      set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
      set offset [expr {$edge eq "fall" ? $half : 0.0}]
      set early [get_property $clock_pin arrival_min_$edge]
      set late [get_property $clock_pin arrival_max_$edge]
      dict set arrivals $name [expr {($early + $late) / 2 - $offset}]
    }
  }
  puts "quad $quad: [llength $data_pins] capture flops"

  # Read the data delay on the late and early paths from each pin
  set delays {}
  foreach delay {max min} {
    set paths [find_timing_paths -from [get_ports rx${quad}_data*] -to $data_pins -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
      set name [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
      set points [get_property $path points]
      set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      dict lappend delays $name $data
      if {$delay eq "min"} continue

      # Check the pin that feeds the flop
      regexp {g_lane\[(\d)\]\.u_cap/(rise|fall)_q\[(\d+)\]} $name -> lane edge bit
      set port [get_full_name [get_property $path startpoint]]
      set expected "rx${quad}_data\[[expr {80 * $lane + $bit}]\]"
      if {$port ne $expected} {
        puts "$name is fed from $port, not $expected"
        lappend problems "$name is fed from $port, not $expected"
      }
    }
  }

  dict for {name pair} $delays {
    regexp {g_lane\[(\d)\]\.u_cap/(rise|fall)_q\[(\d+)\]} $name -> lane edge bit
    if {[llength $pair] != 2} {
      puts "$name has [llength $pair] of its two data paths"
      lappend problems "$name has [llength $pair] of its two data paths"
      continue
    }
    set data [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
    dict set measures [string toupper $quad]$lane $edge$bit [list $data [dict get $arrivals $name]]
  }
}

# Write every flop's figures
set detail [open $folder/$stage.$corner.flops.csv w]
puts $detail "lane,edge,bit,data_ps,clock_ps,difference_ps"
dict for {lane flops} $measures {
  dict for {key values} $flops {
    lassign $values data arrival
    regexp {(rise|fall)(\d+)} $key -> edge bit
    puts $detail [format "%s,%s,%d,%.1f,%.1f,%.1f" $lane $edge $bit $data $arrival [expr {$data - $arrival}]]
  }
}
close $detail

# Sum up each lane
set records {}
foreach lane $lanes {
  if {![dict exists $measures $lane]} {
    puts "$lane: no capture flops measured"
    continue
  }
  set differences {}
  dict for {key values} [dict get $measures $lane] {
    lappend differences [expr {[lindex $values 0] - [lindex $values 1]}]
  }
  set differences [lsort -real $differences]
  set low [lindex $differences 0]
  set high [lindex $differences end]
  puts [format "%s: %d flops, d - c %.1f to %.1f ps, spread %.1f ps" $lane [llength $differences] \
    $low $high [expr {$high - $low}]]
  lappend records [list [list lane $lane] [dict create flops [llength $differences] \
    min [format %.1f $low] max [format %.1f $high] spread [format %.1f [expr {$high - $low}]]]]
}
foreach problem $problems {
  lappend records [list problem [dict create text $problem]]
}

# Write the figures for the judging session
set handle [open $folder/$stage.$corner.figures w]
foreach record $records {
  puts $handle $record
}
puts $handle end
close $handle
puts "figures written to $folder/$stage.$corner.figures"
