# Cells, threshold voltage share, utilization and outline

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
set folder $reports/layout
file mkdir $folder
set figures_file $folder/$stage.figures

# Set the limits
set slvt_limit 32.0
set configuration signoff/fea.toml

# Read the max of a goal from the sign-off configuration and the files
# that it includes, named as one string or a list.
proc goal_max {configuration figure} {
  set files [list $configuration]
  set handle [open $configuration]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*include\s*=\s*(.*)$} $line -> value]} {
      foreach {- included} [regexp -all -inline {"([^"]+)"} $value] {
        lappend files $included
      }
    }
  }
  close $handle
  set found {}
  foreach path $files {
    set handle [open $path]
    set in_goal 0
    set name ""
    # A header line appended after the file closes its last table.
    foreach line [concat [split [read $handle] "\n"] {[end]}] {
      if {[regexp {^\s*\[} $line]} {
        if {$in_goal && $name eq $figure && [info exists limit]} {
          lappend found $limit
        }
        set in_goal [regexp {^\s*\[\[goal\]\]} $line]
        set name ""
        unset -nocomplain limit
      } elseif {$in_goal} {
        regexp {^\s*figure\s*=\s*"([^"]+)"} $line -> name
        regexp {^\s*max\s*=\s*([0-9.eE+-]+)\s*(#.*)?$} $line -> limit
      }
    }
    close $handle
  }
  return $found
}

# Name the fields of each kind of record
set record_fields {
  outline {die_width die_height die_area core_width core_height core_area}
  cells {count area slvt lvt rvt other}
  physical {fill decap tap tap_area}
  macros {count area}
}

# Run the measuring session, then judge
if {![info exists ::env(MEASURE)]} {
  file delete $figures_file
  puts "layout report: measuring $file"
  set failures {}
  set ::env(MEASURE) 1
  if {[catch {exec openroad -exit -no_init [info script] >@ stdout 2>@ stderr}]} {
    lappend failures "the measuring session stopped with an error"
  }

  # Read the figures
  # Every line must parse and the last must be "end".
  set records {}
  if {![file exists $figures_file]} {
    lappend failures "no figures were written"
    set lines {}
  } else {
    set handle [open $figures_file]
    set lines [split [string trimright [read $handle] "\n"] "\n"]
    close $handle
    if {[lindex $lines end] eq "end"} {
      set lines [lrange $lines 0 end-1]
    } else {
      lappend failures "the figures end early"
    }
  }
  foreach line $lines {
    if {[catch {lassign $line name values; dict size $values}] || [llength $line] != 2
        || ![dict exists $record_fields $name]} {
      lappend failures "unparsed line: $line"
      continue
    }
    foreach field [dict get $record_fields $name] {
      if {![dict exists $values $field] || ![string is double -strict [dict get $values $field]]} {
        lappend failures "no number for $field in: $line"
      }
    }
    dict set records $name $values
  }
  foreach name [dict keys $record_fields] {
    if {![dict exists $records $name]} {
      lappend failures "no $name figures"
    }
  }

  # Judge the figures once all are there
  set report [list "Layout of $subject" ""]
  set die_goal [goal_max $configuration die_area_um2]
  if {[llength $die_goal] != 1} {
    lappend failures "[llength $die_goal] die_area_um2 goals with a max in $configuration and its includes, not one"
  }
  if {[llength $failures] == 0} {
    set outline [dict get $records outline]
    set cells [dict get $records cells]
    set physical [dict get $records physical]
    set macros [dict get $records macros]
    set count [dict get $cells count]
    set slvt_share [expr {$count ? 100.0 * [dict get $cells slvt] / $count : 0.0}]
    set used [expr {[dict get $cells area] + [dict get $physical tap_area] + [dict get $macros area]}]
    set utilization [expr {100.0 * $used / [dict get $outline core_area]}]
    set slvt_result [expr {$count > 0 && $slvt_share <= $slvt_limit ? "pass" : "FAIL"}]
    set die_result [expr {[dict get $outline die_area] <= $die_goal ? "pass" : "FAIL"}]
    if {$count == 0} {
      lappend failures "no standard cells counted"
    }
    if {$slvt_result eq "FAIL"} {
      lappend failures [format "SLVT share %.1f%% over %.0f%%" $slvt_share $slvt_limit]
    }
    if {$die_result eq "FAIL"} {
      lappend failures [format "die area %.0f um2 over the %s um2 goal" [dict get $outline die_area] $die_goal]
    }
    lappend report \
      [format "%-22s %10s %12s  %s" figure value limit result] \
      [format "%-22s %10d %12s" cells $count -] \
      [format "%-22s %10.0f %12s" "cell area, um2" [dict get $cells area] -] \
      [format "%-22s %10.1f %12s  %s" "SLVT share, %" $slvt_share [format "%.0f max" $slvt_limit] $slvt_result] \
      [format "%-22s %10.1f %12s" "utilization, %" $utilization -] \
      [format "%-22s %10.0f %12s  %s" "die area, um2" [dict get $outline die_area] [format "%.0f max" $die_goal] $die_result] \
      "" \
      [format "cells by flavour: %d SLVT, %d LVT, %d RVT, %d other" [dict get $cells slvt] \
        [dict get $cells lvt] [dict get $cells rvt] [dict get $cells other]] \
      [format "left out of the cells: %d fill, %d decap, %d tap, %d macros (%.0f um2)" \
        [dict get $physical fill] [dict get $physical decap] [dict get $physical tap] \
        [dict get $macros count] [dict get $macros area]] \
      [format "die %.3f x %.3f um, core %.3f x %.3f um (%.0f um2)" [dict get $outline die_width] \
        [dict get $outline die_height] [dict get $outline core_width] [dict get $outline core_height] \
        [dict get $outline core_area]] \
      "utilization counts cells, taps and macros over the core area" ""
  }

  # Print and save the report
  foreach failure $failures {
    lappend report "FAIL: $failure"
  }
  lappend report [expr {[llength $failures] ? "LAYOUT REPORT FAIL" : "LAYOUT REPORT PASS"}]
  set handle [open $folder/$stage.txt w]
  puts $handle [join $report "\n"]
  close $handle
  puts [join $report "\n"]
  puts "report written to $folder/$stage.txt"
  exit [expr {[llength $failures] > 0}]
}

# Load the database
puts "reading $file"
read_db $file
if {$case_file ne ""} {
  puts "applying $case_file"
  source $case_file
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort every instance
# Fill, decap and tap cells and the macros are counted apart from the
# cells. The flavour is the suffix of the master's name.
set counts [dict create cells 0 slvt 0 lvt 0 rvt 0 other 0 fill 0 decap 0 tap 0 macros 0]
set areas [dict create cells 0.0 tap 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    dict set areas macros [expr {[dict get $areas macros] + $size}]
  } elseif {[string match FILLER* $name]} {
    dict incr counts fill
  } elseif {[string match DECAP* $name]} {
    dict incr counts decap
  } elseif {[string match TAPCELL* $name]} {
    dict incr counts tap
    dict set areas tap [expr {[dict get $areas tap] + $size}]
  } else {
    dict incr counts cells
    dict set areas cells [expr {[dict get $areas cells] + $size}]
    switch -regexp -- $name {
      {_SL$} {dict incr counts slvt}
      {_L$} {dict incr counts lvt}
      {_R$} {dict incr counts rvt}
      default {dict incr counts other}
    }
  }
}
puts [format "%d cells, %d fill, %d decap, %d tap, %d macros" [dict get $counts cells] \
  [dict get $counts fill] [dict get $counts decap] [dict get $counts tap] [dict get $counts macros]]

# Measure die and core
set die [$block getDieArea]
set core [$block getCoreArea]
set outline [dict create]
foreach {prefix box} [list die $die core $core] {
  set width [expr {double([$box dx]) / $dbu}]
  set height [expr {double([$box dy]) / $dbu}]
  dict set outline ${prefix}_width [format %.3f $width]
  dict set outline ${prefix}_height [format %.3f $height]
  dict set outline ${prefix}_area [format %.1f [expr {$width * $height}]]
}
puts [format "die %s um2, core %s um2" [dict get $outline die_area] [dict get $outline core_area]]

# Write the figures for the judging session
set handle [open $figures_file w]
puts $handle [list outline $outline]
puts $handle [list cells [dict create count [dict get $counts cells] area [format %.1f [dict get $areas cells]] \
  slvt [dict get $counts slvt] lvt [dict get $counts lvt] rvt [dict get $counts rvt] other [dict get $counts other]]]
puts $handle [list physical [dict create fill [dict get $counts fill] decap [dict get $counts decap] \
  tap [dict get $counts tap] tap_area [format %.1f [dict get $areas tap]]]]
puts $handle [list macros [dict create count [dict get $counts macros] area [format %.1f [dict get $areas macros]]]]
puts $handle end
close $handle
puts "figures written to $figures_file"
