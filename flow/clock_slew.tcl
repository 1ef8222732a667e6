# Clock-pin slew at TT on routed wires
#
# The specification limits the slew at every sink clock pin to 60 ps at TT.
# The flow's own sessions load SS and FF, so this session loads TT alone,
# reads the routed wires from SPEF and writes each clock buffer whose
# sinks see more than LIMIT ps: "instance master worst-slew", one a line.
# DB, SPEF, OUT and LIMIT come from the environment.

source flow/fea.tcl

read_libraries {typical TT}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc constraints/fea_func.sdc
set_propagated_clock [all_clocks]
set_resistances
read_spef $::env(SPEF)
set limit $::env(LIMIT)

# The worst slew at the clock pins that each driver feeds
set worst [dict create]
set pins 0
set sinks [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
foreach pin $sinks {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  incr pins
  set slew [get_property $pin slew_max]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set cell [get_cells -of_objects $driver]
  # The database's own name, which keeps a tree buffer's escapes
  set name [[sta::sta_to_db_inst $cell] getName]
  if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 1]} {
    dict set worst $name [list [get_property $cell ref_name] $slew]
  }
}
if {$pins == 0} {
  error "no clock pins found"
}

set out [open $::env(OUT) w]
set over 0
dict for {name entry} $worst {
  lassign $entry master slew
  if {$slew > $limit} {
    puts $out [list $name $master [format %.1f $slew]]
    incr over
  }
}
close $out
set all [lsort -real -index 1 [dict values $worst]]
note "clock-pin slew at TT: $pins pins, worst [format %.1f [lindex $all end 1]] ps;\
 $over drivers over $limit ps"
