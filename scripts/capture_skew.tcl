# Per-lane capture skew

source flow/fea.tcl

set file [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/6_final.odb"}]
set stage [file rootname [file tail $file]]
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "build/reports"}]
set case_file [expr {[info exists ::env(CASE)] ? $::env(CASE) : ""}]
if {$case_file ne ""} {
  append stage .[file rootname [file tail $case_file]]
}
set folder $reports/capture_skew
file mkdir $folder

# Run each corner in its own session, then join the lane table
if {![info exists ::env(CORNER)]} {
  set status 0
  foreach corner {slow fast} {
    set ::env(CORNER) $corner
    file delete $folder/$stage.$corner.lanes.csv
    if {[catch {exec openroad -exit -no_init [info script] >@ stdout 2>@ stderr}]} {
      set status 1
    }
  }
  set table $folder/$stage.csv
  set out [open $table w]
  puts $out "lane,corner,clocks,flops,min_ps,max_ps,spread_ps,pass"
  foreach corner {slow fast} {
    if {![file exists $folder/$stage.$corner.lanes.csv]} {
      puts "CAPTURE SKEW FAIL: no lane table at the $corner corner"
      set status 1
      continue
    }
    set handle [open $folder/$stage.$corner.lanes.csv]
    puts -nonewline $out [read $handle]
    close $handle
  }
  close $out
  puts "lane table written to $table"
  puts [expr {$status ? "CAPTURE SKEW FAIL" : "CAPTURE SKEW PASS"}]
  exit $status
}

set corner $::env(CORNER)
if {![file exists $file]} {
  puts "FAIL: missing database $file"
  exit 1
}
puts "reading $file at the $corner corner"

# Set the limit, in ps
set spread_limit 50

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

# Extract a routed database, or estimate a placed one with the clock
# wires on M5, as the flow does
set_wire_rc -clock -layer M5
stage_parasitics

# Propagate the clocks once the tree is built
# Before the tree, one net carries each receive clock to all its flops,
# so only the data part can be measured and the clock arrival is zero.
set clocks propagated
set leaf [get_nets -of_objects [lindex [all_registers -clock_pins -rise_clock rxclk_a] 0]]
if {[llength [get_pins -of_objects $leaf]] > 200} {
  set clocks ideal
  puts "no clock tree: clocks ideal, data delay only"
} else {
  set_propagated_clock [all_clocks]
}

# Measure every capture flop
# Both figures are nominal, midway between the early and late analyses,
# which carry the constraints' 5% derate either way. The clock arrivals
# are read first, because reading a pin's arrival can free the paths
# that find_timing_paths returned.
set measures {}
set failures 0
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
      dict set arrivals $name [expr {$clocks eq "ideal" ? 0.0 : ($early + $late) / 2 - $offset}]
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
        puts "FAIL: $name is fed from $port, not $expected"
        incr failures
      }
    }
  }

  dict for {name pair} $delays {
    regexp {g_lane\[(\d)\]\.u_cap/(rise|fall)_q\[(\d+)\]} $name -> lane edge bit
    if {[llength $pair] != 2} {
      puts "FAIL: $name has [llength $pair] of its two data paths"
      incr failures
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

# Judge the spread of data delay minus clock arrival in each lane
set lines [list [format "%-5s %-6s %-10s %5s %8s %8s %8s  %s" lane corner clocks flops min max spread result]]
set csv {}
foreach lane {A0 A1 A2 A3 B0 B1 B2 B3} {
  set differences {}
  if {[dict exists $measures $lane]} {
    dict for {key values} [dict get $measures $lane] {
      lappend differences [expr {[lindex $values 0] - [lindex $values 1]}]
    }
  }
  set count [llength $differences]
  if {$count != 160} {
    lappend lines "$lane $corner FAIL: $count capture flops measured, not 160"
    lappend csv "$lane,$corner,$clocks,$count,,,,fail"
    incr failures
    continue
  }
  set differences [lsort -real $differences]
  set low [lindex $differences 0]
  set high [lindex $differences end]
  set spread [expr {$high - $low}]
  set pass [expr {$spread <= $spread_limit}]
  if {!$pass} {
    incr failures
  }
  lappend lines [format "%-5s %-6s %-10s %5d %8.1f %8.1f %8.1f  %s" $lane $corner $clocks $count \
    $low $high $spread [expr {$pass ? "pass" : "FAIL"}]]
  lappend csv [format "%s,%s,%s,%d,%.1f,%.1f,%.1f,%s" $lane $corner $clocks $count $low $high $spread \
    [expr {$pass ? "pass" : "fail"}]]
}

foreach line $lines {
  puts $line
}
puts "limit: spread of data delay minus clock arrival at most $spread_limit ps per lane"
set out [open $folder/$stage.$corner.lanes.csv w]
puts $out [join $csv "\n"]
close $out
if {$failures > 0} {
  exit 1
}
