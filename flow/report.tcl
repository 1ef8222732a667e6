# Stage reports

# Sum the failing slack of a path group at a corner, in ps.
proc group_slack {group corner delay} {
  set paths [find_timing_paths -path_group [list $group] -path_delay $delay -corner $corner \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [find_timing_paths -path_group [list $group] -path_delay $delay -corner $corner \
    -group_path_count 1 -endpoint_path_count 1]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
  return [list $wns $total [llength $paths]]
}

proc report_stage {name} {
  global build
  set file $build/reports/$name.rpt
  file mkdir $build/reports

  # Slack by path group: setup at the slow corner, hold at both
  set lines {}
  foreach group [sta::path_group_names] {
    lassign [group_slack $group slow max] wns tns count
    lassign [group_slack $group fast min] hold_fast - hold_count
    lassign [group_slack $group slow min] hold_slow - -
    lappend lines [format "%-18s setup WNS %8s ps TNS %10.1f ps (%d failing)  hold WNS fast %8s slow %8s ps (%d failing)" \
      $group $wns $tns $count $hold_fast $hold_slow $hold_count]
  }

  # Area and threshold voltage share
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set area 0.0
  set fixed 0.0
  set fill 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    # Fill and decap count in neither cells nor utilization.
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      incr fill
      continue
    }
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      set fixed [expr {$fixed + $size}]
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + $size}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  lappend lines [format "cells %d, area %.0f um2, SLVT %.1f%%, utilization %.1f%% with macros and taps" \
    $cells $area [expr {100.0 * $slvt / $cells}] [expr {100.0 * ($area + $fixed) / $core_area}]]
  if {$fill > 0} {
    lappend lines "fill and decap cells $fill, counted in neither"
  }

  set out [open $file w]
  foreach line $lines {
    puts $out $line
    note $line
  }
  close $out

  # Worst paths of each group at the slow corner
  foreach group [sta::path_group_names] {
    report_checks -path_group [list $group] -corner slow -path_delay max -fields {fanout cap slew} \
      -digits 1 -group_path_count 3 > $build/reports/$name.[string map {" " _} $group].paths
  }
}

# Save a picture of the placement with the power grid hidden.
proc save_picture {file} {
  set ::env(QT_QPA_PLATFORM) offscreen
  gui::show "
    gui::set_display_controls {Nets/Power} visible false
    gui::set_display_controls {Nets/Ground} visible false
    gui::set_display_controls {Misc/Instances/*} visible false
    gui::fit
    save_image -resolution 0.2 $file
  " false
}
