# Routing of a closing round's changes on a routed database

# Net names whose wires a repair leaves wrong: every signal net whose pins
# changed, and every net on a cell that is new, resized or moved. `before`
# is the dict that eco_snapshot returned before the repair.
proc eco_pins_of {net} {
  lsort [lmap iterm [$net getITerms] {
    format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
}

proc eco_snapshot {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [eco_pins_of $net]
    }
  }
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [list $nets $cells]
}

# Take the wires off the changed nets and return {changed-cells changed-nets}.
proc eco_unroute_changed {before} {
  lassign $before nets cells
  set block [ord::get_db_block]
  set changed_cells 0
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  set changed_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $touched $name] && [dict exists $nets $name] && [dict get $nets $name] eq [eco_pins_of $net]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed_nets
  }
  return [list $changed_cells $changed_nets]
}

# Route the nets without wires of $build/$name.odb in sessions of their
# own (flow/route_changed.tcl), at most four, each taking off the wires of
# the nets whose pins the last one found without an access point, and
# write $build/${name}_routed.odb.
proc eco_route {name} {
  global build
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
  file mkdir $build/reports $build/logs
  set list $build/reports/${name}_unrouted.txt
  file delete $list
  set unrouted {}
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set log $build/logs/${name}_route_$attempt.log
    set status [catch {exec env BUILD=$build STAGE=$name UNROUTE=$list openroad -exit -no_init \
      -threads $threads -log $log flow/route_changed.tcl >@ stdout 2>@ stderr} message]
    set file [open $log]
    set text [read $file]
    close $file
    foreach line [regexp -all -inline -line {^\[stage\] .*$} $text] {
      note "route $attempt: [string range $line 8 end]"
    }
    if {!$status} break
    set pins [regexp -all -inline -line {^\[stage\] no access point at (\S+) on net (\S+)} $text]
    if {$pins eq ""} {
      error "detailed route of $build/$name.odb failed ($log): $message"
    }
    foreach {- pin net} $pins {
      lappend unrouted $net
      note "route attempt $attempt: no access point at $pin; the next attempt takes the wires of $net off too"
    }
    set out [open $list w]
    puts $out [join $unrouted \n]
    close $out
  }
  if {$status} {
    error "detailed route of $build/$name.odb still failing after 4 attempts"
  }
  note "nets unrouted for DRT-1231: [expr {$unrouted eq "" ? "none" : [join $unrouted ", "]}]"
}
