# Constraint, macro and supply check of a flow database

source flow/fea.tcl

set file [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/3_gpl.odb"}]
file mkdir $build/reports
if {![file exists $file]} {
  error "missing database $file"
}
puts "checking $file"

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
set_resistances
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "applying $::env(CASE)"
  source $::env(CASE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]

# Constraints: every name matches, every endpoint is timed
# The flow reads the functional file with the test inputs free; the
# modes hold them by case analysis.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "flow"}]
set ::scan_free [expr {$mode eq "flow"}]
utl::teeStringBegin
read_sdc [dict get {flow constraints/fea_func.sdc func constraints/fea_func.sdc \
  shift constraints/fea_shift.sdc} $mode]
set messages [utl::teeStringEnd]
set unmatched [regexp -all -line {not found|matches nothing|no objects} $messages]
check [expr {$unmatched == 0}] "$mode constraints: every name matches" "($unmatched warnings)"

# OpenSTA lists the endpoints of set_max_delay paths from unclocked
# inputs too, so each listed pin is asked for a timed path. Scan pins of
# an unstitched database have no net yet and are left out.
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
  > $build/reports/check_setup_$mode.txt
set untimed {}
set open_scan 0
set listed [open $build/reports/check_setup_$mode.txt]
foreach line [split [read $listed] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend untimed $name
  } elseif {[[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
    incr open_scan
  } elseif {[llength [find_timing_paths -to $pin -path_delay max]] == 0} {
    lappend untimed $name
  }
}
close $listed
puts "$open_scan scan pins wait for the chains"
check [expr {[llength $untimed] == 0}] "$mode constraints: every connected endpoint timed, no unclocked register or loop" \
  "([llength $untimed], first [lrange $untimed 0 4])"

# Macros: placed and fixed, inside the core, on the manufacturing grid, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set legal [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set inside [expr {[$box xMin] >= [$core_box xMin] && [$box yMin] >= [$core_box yMin] && \
    [$box xMax] <= [$core_box xMax] && [$box yMax] <= [$core_box yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set overlap 0
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && \
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      incr overlap
    }
  }
  check [expr {$legal && $inside && $on_grid && !$overlap && [$inst getOrient] in {R0 MY}}] \
    "$name legal" "(status [$inst getPlacementStatus], inside $inside, on grid $on_grid, overlaps $overlap, [$inst getOrient])"
}

# Supplies: every supply pin on its net, and both grids whole
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
check [expr {$open == 0}] "every supply pin connected" "($open open)"

# Global placement leaves cells off the rows, where their rails touch no
# grid rail, so there only the grid and the macros are traced.
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
set off_row 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ([lindex [$inst getLocation] 1] - [$core_box yMin]) % $row_h != 0} {
    incr off_row
  }
}
set scope [expr {$off_row > 0 ? "-floorplanning" : ""}]
puts [expr {$off_row > 0 ? "$off_row cells lie off the rows, so the grids are traced without them" : \
  "every cell lies on a row"}]
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net {*}$scope -error_file $build/reports/$net.grid.rpt} message]}]
  check $ok "$net grid [expr {$off_row > 0 ? "whole and reaching every macro" : "reaches every cell and macro"}]" \
    "($message)"
}

if {$failures > 0} {
  puts "flow check: $failures rules failed"
  exit 1
}
puts "flow check: all rules passed"
