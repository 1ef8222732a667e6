# ECO procedures

source flow/fea.tcl

set eco_threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Read a database with the flow's functional constraints on built trees
proc eco_read {db {corners {slow SS fast FF}}} {
  read_libraries $corners
  read_db $db
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_resistances
  set_dont_use $::dont_use
  return [ord::get_db_block]
}

# Fill every free site, as the flow's final stage does
proc eco_fill {} {
  set fillers {}
  foreach vt $::vt_flavours {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${name}_ASAP7_75t_[string map {VT ""} $vt]
    }
  }
  filler_placement $fillers
  check_placement -verbose
  connect_supplies
}

# Write a database with its DEF, netlist and SDC
proc eco_write {folder name} {
  file mkdir $folder
  write_db $folder/$name.odb
  write_def $folder/$name.def
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells [lsort -unique $physical] $folder/$name.v
  write_sdc $folder/$name.sdc
  note "wrote $folder/$name.odb and its DEF, netlist and SDC"
}

# Extract a saved database in a session of its own, since extraction drops
# the router's patches, and read its wires at each loaded corner.
proc eco_extract {folder name} {
  set spef $::build/reports/extracted_[pid].spef
  file mkdir $::build/reports
  exec env BUILD=$folder STAGE=$name SPEF=$spef openroad -exit -no_init -threads $::eco_threads \
    flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner $::corner_names {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

# Signal nets with a load pin over a slew threshold at any loaded corner,
# as {net worst-slew} pairs
proc slow_nets {threshold} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew ne "" && [string is double $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {$worst > $threshold} {
      lappend found [list $net $worst]
    }
  }
  return [lsort -real -decreasing -index 1 $found]
}

# Route a saved database in detail, in sessions of its own: the nets
# without wires are routed with every other wire in place. A pin that the
# router finds without an access point (DRT-1231) stops the route, and a
# second route in the same session then does nothing, so the session
# names the pin's net and ends, and the next session takes that net's
# wires off too before it routes. Returns the nets so unrouted; the
# routed database is written as NAME_routed.odb.
proc eco_detailed_route {folder name} {
  file mkdir $folder/reports $folder/logs
  set unrouted {}
  set list $folder/reports/${name}_unrouted.txt
  file delete $list
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set log $folder/logs/${name}_route_$attempt.log
    set status [catch {exec env BUILD=$folder STAGE=$name UNROUTE=$list openroad -exit -no_init \
      -threads $::eco_threads -log $log eco/detailed_route.tcl >@ stdout 2>@ stderr} message]
    if {!$status} break
    set file [open $log]
    set pins [regexp -all -inline -line {^\[stage\] no access point at (\S+) on net (\S+)} [read $file]]
    close $file
    if {$pins eq ""} {
      error "detailed route of $folder/$name.odb failed ($log): $message"
    }
    foreach {- pin net} $pins {
      lappend unrouted $net
      note "attempt $attempt: no access point at $pin; the next attempt takes the wires of $net off too"
    }
    set out [open $list w]
    puts $out [join $unrouted \n]
    close $out
  }
  if {$status} {
    error "detailed route of $folder/$name.odb still failing after [expr {$attempt - 1}] attempts"
  }
  note "nets unrouted for DRT-1231: [expr {$unrouted eq "" ? "none" : [join $unrouted ", "]}]"
  return $unrouted
}

# When the last pin behind the test inputs settles after a change at SS,
# as {arrival-ps endpoint}
proc test_settle {} {
  set latest ""
  foreach path [find_timing_paths -path_delay max -corner slow \
      -from [get_ports {scan_en test_mode}] -group_path_count 1 -endpoint_path_count 1] {
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$latest eq ""} {
    error "no path from the test inputs"
  }
  return $latest
}
