# Timing model of the final block at one corner

source flow/fea.tcl
set corner $::env(CORNER)
set model_sdc $build/views/fea_model.sdc
set spef $build/views/fea_$corner.spef
set lib_file $build/views/fea_$corner.lib

# Load this corner alone
# With several corners loaded, the fast model gets the slow corner's
# clock-to-output.
read_libraries [list $corner $corner]
read_db $build/6_final.odb

# Read the constraints ahead of the wires
# A load or driver set after read_spef is timed wrongly until the SPEF is
# read again.
read_sdc $model_sdc
read_spef $spef

write_timing_model -library_name fea_$corner -cell_name fea $lib_file
note "wrote $lib_file"

# ---------------------------------------------------------------------------
# Clocked output arcs with the wire to the pin
# write_timing_model gives each clocked output the table of its output
# buffer alone and leaves out the wire from that buffer to the pin. The
# rank's buffers sit in the feedthrough band up to 153 um from the
# tx_out_data pins (run r21), where that left the models' clock-to-output
# up to 35.7 ps early and their output slew a fifth of the block's. Each
# clocked output arc is therefore characterized again on the flat block:
# at every load of its table, the delay from the clock pin's edge to the
# output pin and the slew at the pin, both with the extracted wires.

proc read_file {name} {
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}

# The clocks' edges: the model's arcs start at the clock pin's edge.
set sdc_text [read_file $model_sdc]
if {[regexp -line {^create_clock .*-waveform} $sdc_text]} {
  error "$model_sdc sets a clock waveform; this script takes the falling edge at half the period"
}

# Find the clocked output arcs and the loads of their tables.
set lines [split [read_file $lib_file] \n]
set arcs {}
set loads {}
set pin ""
set output 0
set related ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
    set output 0
    set related ""
  } elseif {[regexp {^\s*direction\s*:\s*output;} $line]} {
    set output 1
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)";} $line -> related]} {
  } elseif {$output && [regexp {^\s*timing_type\s*:\s*(rising_edge|falling_edge);} $line -> type]} {
    lappend arcs [list $pin $related $type]
  } elseif {$output && [regexp {^\s*index_1\("([^"]+)"\);} $line -> index]} {
    foreach load [split $index ,] {
      lappend loads [string trim $load]
    }
  }
}
set loads [lsort -real -unique $loads]
if {[llength $arcs] == 0 || [llength $loads] == 0} {
  error "found no clocked output arcs in $lib_file"
}
# Each pin is timed by its latest path, which is its one arc's.
set arc_pins [lmap arc $arcs {lindex $arc 0}]
if {[llength $arc_pins] != [llength [lsort -unique $arc_pins]]} {
  error "an output of $lib_file has more than one clocked arc; this script times one a pin"
}
set ports [get_ports $arc_pins]
note "[llength $arcs] clocked output arcs at [llength $loads] loads ([join $loads {, }] fF)"

# Time every arc at every load, without the derates of the constraints:
# the model carries none, and the top applies its own.
unset_timing_derate
# table: key {pin kind load} -> value, kind cell_rise cell_fall
# rise_transition fall_transition
set table [dict create]
foreach load $loads {
  set_load -pin_load $load $ports
  read_spef $spef
  foreach arc $arcs {
    lassign $arc name clock type
    set port [get_ports $name]
    set clock_object [get_clocks $clock]
    set edge [expr {$type eq "rising_edge" ? 0.0 : [get_property $clock_object period] / 2.0}]
    foreach rf {rise fall} {
      set path [lindex [find_timing_paths -${rf}_to $port -path_delay max \
        -group_path_count 1 -endpoint_path_count 1] 0]
      if {$path eq ""} {
        error "no path from the $type of $clock to $name $rf"
      }
      if {[get_name [get_property $path startpoint_clock]] ne $clock} {
        error "the path to $name $rf starts at [get_name [get_property $path startpoint_clock]], not $clock"
      }
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      dict set table [list $name cell_$rf $load] [expr {$arrival - $edge}]
      dict set table [list $name ${rf}_transition $load] [get_property $port slew_max_$rf]
    }
  }
}

# Write the tables back in place of the buffer's own.
# The model gives each output the capacitance of its wire, and a top adds
# that to the load it looks the tables up with, so each table's loads are
# the timed loads plus the pin's capacitance.
set out {}
set pin ""
set output 0
set kind ""
set index {}
set pin_cap 0.0
set replaced 0
set largest 0.0
set largest_pin ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
    set output 0
    set type ""
    set pin_cap 0.0
  } elseif {[regexp {^\s*direction\s*:\s*output;} $line]} {
    set output 1
  } elseif {[regexp {^\s*capacitance\s*:\s*([-+0-9.eE]+);} $line -> pin_cap]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(\w+\)\s*\{} $line -> kind]} {
  } elseif {[regexp {^(\s*)index_1\("([^"]+)"\);} $line -> indent text]} {
    set index [lmap load [split $text ,] {string trim $load}]
    if {$output && $type in {rising_edge falling_edge}} {
      set shifted [lmap load $index {format %.5f [expr {$load + $pin_cap}]}]
      set line "${indent}index_1(\"[join $shifted {, }]\");"
    }
  } elseif {$output && $type in {rising_edge falling_edge} && \
            [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent text]} {
    set old [lmap value [split $text ,] {string trim $value}]
    if {[llength $old] != [llength $index]} {
      error "$pin $kind: [llength $old] values for [llength $index] loads"
    }
    set new {}
    foreach load $index value $old {
      set key [list $pin $kind [lindex $loads [lsearch -exact -real $loads $load]]]
      if {![dict exists $table $key]} {
        error "$pin $kind was not timed at $load fF"
      }
      set timed [dict get $table $key]
      lappend new [format %.5f $timed]
      if {[string match cell_* $kind] && $timed > $largest} {
        set largest $timed
        set largest_pin $pin
      }
    }
    set line "${indent}values(\"[join $new ,]\");"
    incr replaced
  }
  lappend out $line
}
if {$replaced != 4 * [llength $arcs]} {
  error "replaced $replaced tables, expected [expr {4 * [llength $arcs]}]"
}
set file [open $lib_file w]
puts -nonewline $file [join $out \n]
close $file
note [format "%d output tables timed on the flat block; latest clock-to-output %.1f ps (%s at %s fF)" \
  $replaced $largest $largest_pin [lindex $loads end]]
