# Hand-off views against the final database

source flow/fea.tcl
set views $build/views
set part [expr {[info exists ::env(PART)] ? $::env(PART) : "layout"}]
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
set failures 0
if {$part ni {layout netlist model SS TT FF}} {
  error "unknown part $part: layout, SS, TT or FF"
}

# Limits
# Pin positions are written to the nanometre and the tracks are 48 nm
# apart. The model's setup and hold arcs are the flat block's margins,
# so they must agree to rounding. Its clocked output arcs are the flat
# block's clock-to-output and pin slew at each load of their tables,
# wire included (flow/views/liberty.tcl), and a top looks them up between
# two loads: at the constraints' 10 fF, between 5.76 and 11.52 fF, which
# was at most 0.7 ps from the flat block on run r21's database.
set pin_tolerance 0.005
set arc_tolerance 1.0
set output_tolerance 2.0

# Print one rule's outcome and count the failures.
proc check {ok rule {detail ""}} {
  global failures
  set line [string trim "$rule $detail"]
  if {$ok} {
    puts "pass: $line"
  } else {
    puts "FAIL: $line"
    incr failures
  }
}

# Apply a test case to the views read below.
proc apply_case {} {
  if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    puts "applying $::env(CASE)"
    uplevel #0 [list source $::env(CASE)]
  }
}

# Split an SDC file written by write_sdc into its commands.
proc sdc_commands {file} {
  set in [open $file]
  set text [string map [list "\\\n" " "] [read $in]]
  close $in
  set commands {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend commands $line
    }
  }
  return $commands
}

# Apply the func constraints without port drivers and reference pins, so
# that every port budget counts from its clock at the pin. Return the
# derates, which are left out.
proc apply_port_timing {file {internal 1}} {
  set derates {}
  foreach command [sdc_commands $file] {
    if {[regexp {^set_driving_cell } $command]} continue
    if {[regexp {^set_timing_derate } $command]} {
      lappend derates $command
      continue
    }
    if {!$internal && ![regexp {^(create_clock|set_clock_uncertainty|set_input_delay|set_output_delay|set_load) } $command]} continue
    regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $command {} command
    uplevel #0 $command
  }
  return $derates
}

# Port slacks for each launching clock edge, as
# {port clock edge rise_hold rise_setup fall_hold fall_setup} in ps.
set checked_ports {rxa_data* rxb_data* tx_in_data* tx_in_valid rec_ready ring_in*
  tx_out_data* tx_out_valid rec_data* rec_valid trigger ring_out*}
proc port_slacks {} {
  global checked_ports
  set found {}
  foreach port [get_ports $checked_ports] {
    sta::redirect_string_begin
    report_slack $port -digits 3
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {[regexp {^\((\S+) (\S)\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock edge rise_hold rise_setup fall_hold fall_setup]} {
        lappend found [list [get_full_name $port] $clock [expr {$edge eq "^" ? "rise" : "fall"}] \
          $rise_hold $rise_setup $fall_hold $fall_setup]
      }
    }
  }
  return $found
}

# Run this script again in a session of its own.
proc run_part {name log args} {
  global openroad
  set settings [concat [list PART $name] $args]
  set saved {}
  foreach {key value} $settings {
    if {[info exists ::env($key)]} {
      dict set saved $key $::env($key)
    }
    set ::env($key) $value
  }
  set status [catch {exec $openroad -exit -no_init -threads 1 [info script] >& $log}]
  foreach {key value} $settings {
    unset ::env($key)
  }
  dict for {key value} $saved {
    set ::env($key) $value
  }
  return $status
}

# ---------------------------------------------------------------------------
# Layout part: files, LEF and constraints

if {$part eq "layout"} {
  read_libraries {SS SS}
  read_db $build/6_final.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set lef_file $views/fea.lef
  puts "checking the views in $views against $build/6_final.odb"
  apply_case

  # Check every view is there
  set missing {}
  foreach name {fea.gds fea.lef fea.v fea_func.sdc fea_shift.sdc fea_SS.lib fea_TT.lib fea_FF.lib
                fea_SS.spef fea_TT.spef fea_FF.spef} {
    if {![file exists $views/$name] || [file size $views/$name] == 0} {
      lappend missing $name
    }
  }
  check [expr {[llength $missing] == 0}] "every view in $views" $missing

  # Compare the copies
  foreach {view final} {fea.gds 6_final.gds fea.v 6_final.v} {
    check [expr {![catch {exec cmp -s $views/$view $build/$final}]}] "$view is $final of the same build"
  }

  # Read the LEF into a library of its own
  set lef_db [odb::dbDatabase_create]
  odb::read_lef $lef_db $platform/lef/asap7_tech_1x_201209.lef
  set lef_dbu [[$lef_db getTech] getDbUnitsPerMicron]
  set lef_lib [odb::read_lef $lef_db $lef_file]
  set master [expr {$lef_lib eq "NULL" ? "NULL" : [$lef_lib findMaster fea]}]
  if {$master eq "NULL"} {
    check 0 "LEF $lef_file holds the macro fea"
  } else {
    set width [expr {double([$master getWidth]) / $lef_dbu}]
    set height [expr {double([$master getHeight]) / $lef_dbu}]
    set die_width [expr {double([$die dx]) / $dbu}]
    set die_height [expr {double([$die dy]) / $dbu}]
    check [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] \
      "LEF size is the die" [format "(%.3f x %.3f um, die %.3f x %.3f um)" $width $height $die_width $die_height]

    # Give the layer, edge and centre of a list of {layer x0 y0 x1 y1} in um.
    proc pin_place {shapes width height} {
      lassign [lindex $shapes 0] layer x0 y0 x1 y1
      set edge inside
      if {$x0 <= 0.001} {
        set edge west
      } elseif {$x1 >= $width - 0.001} {
        set edge east
      } elseif {$y1 >= $height - 0.001} {
        set edge north
      } elseif {$y0 <= 0.001} {
        set edge south
      }
      return [list $layer $edge [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }

    # Collect the pins of both sides
    set lef_pins {}
    foreach mterm [$master getMTerms] {
      set shapes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [[$box getTechLayer] getName] \
            {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $lef_dbu}}]]
        }
      }
      dict set lef_pins [$mterm getName] $shapes
    }
    set db_pins {}
    foreach bterm [$block getBTerms] {
      set shapes {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] \
            {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]
        }
      }
      dict set db_pins [$bterm getName] $shapes
    }

    # Compare the signal pins
    set missing {}
    set wrong {}
    set signals 0
    dict for {name shapes} $db_pins {
      if {$name in {VDD VSS}} continue
      incr signals
      if {![dict exists $lef_pins $name]} {
        lappend missing $name
        continue
      }
      lassign [pin_place $shapes $die_width $die_height] layer edge x y
      lassign [pin_place [dict get $lef_pins $name] $width $height] lef_layer lef_edge lef_x lef_y
      if {$lef_layer ne $layer || $lef_edge ne $edge || abs($lef_x - $x) > $pin_tolerance || abs($lef_y - $y) > $pin_tolerance} {
        lappend wrong [format "%s: LEF %s %s at (%.3f, %.3f), database %s %s at (%.3f, %.3f)" \
          $name $lef_layer $lef_edge $lef_x $lef_y $layer $edge $x $y]
      }
    }
    set extra {}
    foreach name [dict keys $lef_pins] {
      if {![dict exists $db_pins $name]} {
        lappend extra $name
      }
    }
    check [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
      "LEF pins are the database's ports" \
      "($signals signal pins, [llength $missing] missing [lrange $missing 0 4], [llength $extra] extra [lrange $extra 0 4])"
    check [expr {[llength $wrong] == 0}] \
      "LEF pins on the database's layer and edge, within $pin_tolerance um" "([llength $wrong] of $signals differ)"
    foreach line [lrange $wrong 0 9] {
      puts "FAIL: LEF pin $line"
    }

    # Compare the supply pins
    foreach name {VDD VSS} {
      set straps(M8) 0
      foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
            incr straps(M8)
          }
        }
      }
      set straps(M9) [llength [dict get $db_pins $name]]
      set layers {}
      foreach shape [expr {[dict exists $lef_pins $name] ? [dict get $lef_pins $name] : {}}] {
        dict incr layers [lindex $shape 0]
      }
      set found [lsort [dict keys $layers]]
      check [expr {$found eq {M8 M9} && [dict get $layers M8] == $straps(M8) && [dict get $layers M9] == $straps(M9)}] \
        "LEF $name pin on every M8 and M9 strap" "(LEF [lmap layer $found {string cat $layer: [dict get $layers $layer]}], database M8: $straps(M8), M9: $straps(M9))"
    }

    # Check the obstructions cover the die on M1 to M7 alone
    set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
    set covered {}
    set other {}
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      set shape [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $lef_dbu}}]
      set same 1
      foreach a $shape b $die_box {
        if {abs($a - $b) > 0.001} {
          set same 0
        }
      }
      if {$same} {
        lappend covered $layer
      } else {
        lappend other $layer
      }
    }
    check [expr {[lsort $covered] eq {M1 M2 M3 M4 M5 M6 M7} && [llength $other] == 0}] \
      "LEF obstructions are the die on M1 to M7" \
      "(die on [lsort $covered], [llength $other] other shapes [lsort -unique $other])"
  }

  # Check the constraints are plain SDC
  set allowed {current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_input_delay set_output_delay set_load
    set_driving_cell set_input_transition set_timing_derate set_case_analysis set_false_path
    set_max_delay set_min_delay set_multicycle_path set_disable_timing group_path set_max_transition
    set_max_capacitance set_max_fanout}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells list all_inputs all_outputs all_clocks}
  foreach mode {func shift} {
    set file $views/fea_$mode.sdc
    set odd {}
    foreach command [sdc_commands $file] {
      # Drop braced names, then look for variables and other commands.
      set bare [regsub -all {\{[^\{\}]*\}} $command {}]
      regexp {^(\S+)} $command -> first
      set plain [expr {$first in $allowed && [string first "\$" $bare] < 0}]
      foreach {- word} [regexp -all -inline {\[(\S+)} $bare] {
        if {$word ni $queries} {
          set plain 0
        }
      }
      if {!$plain} {
        lappend odd [string range $command 0 60]
      }
    }
    check [expr {[llength $odd] == 0}] "fea_$mode.sdc holds plain SDC commands alone" \
      "([llength $odd] others[expr {[llength $odd] ? ", first: [lindex $odd 0]" : ""}])"

    # Read it on the netlist as the top will
    set log $views/check/netlist_$mode.log
    file mkdir $views/check
    set status [run_part netlist $log MODE $mode]
    set in [open $log]
    set text [read $in]
    close $in
    set read [regexp {read fea_\w+\.sdc on fea\.v} $text]
    set after [string range $text [string first "linked fea.v" $text] end]
    set complaints [regexp -all -line {^(\[WARNING|\[ERROR|Warning|Error)} $after]
    check [expr {$status == 0 && $read && $complaints == 0}] \
      "fea_$mode.sdc reads on fea.v without a warning" "($complaints warnings or errors, see $log)"
  }
}

# ---------------------------------------------------------------------------
# Netlist part: one mode's constraints on the netlist

if {$part eq "netlist"} {
  read_libraries {SS SS}
  read_verilog $views/fea.v
  link_design fea
  puts "linked fea.v"
  read_sdc $views/fea_$::env(MODE).sdc
  puts "read fea_$::env(MODE).sdc on fea.v"
}

# ---------------------------------------------------------------------------
# Model part: one corner's model, timed in a top of its own

if {$part eq "model"} {
  set corner $::env(CORNER)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $views/fea.lef
  read_liberty $::env(LIB)

  # Write a top with every port of the model
  set cell [get_lib_cells */fea]
  set ports {}
  set iter [$cell liberty_port_iterator]
  while {[$iter has_next]} {
    set port [$iter next]
    set range ""
    if {[$port is_bus]} {
      set indices {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [get_name [$members next]] -> index
        lappend indices $index
      }
      $members finish
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend ports [list [sta::liberty_port_direction $port] $range [get_name $port]]
  }
  $iter finish
  set top $views/check/model_top_$corner.v
  set out [open $top w]
  puts $out "module fea_top ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $out "  $direction $range$name;"
  }
  puts $out "  fea u_fea ([join [lmap port $ports {string cat . [lindex $port 2] ( [lindex $port 2] )}] {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $top
  link_design fea_top

  # Time the ports as the flat part does
  # The clocks are propagated, which counts the model's own insertion
  # once, inside its arcs.
  apply_port_timing $views/fea_func.sdc 0
  set_propagated_clock [all_clocks]
  set out [open $::env(SLACKS) w]
  foreach line [port_slacks] {
    puts $out $line
  }
  close $out
  puts "wrote $::env(SLACKS)"
}

# ---------------------------------------------------------------------------
# Corner part: the model against the flat block at one corner

if {$part in {SS TT FF}} {
  set corner $part
  read_libraries [list $corner $corner]
  read_db $build/6_final.odb
  set model_lib $views/fea_$corner.lib
  apply_case

  # Time the flat block on fresh wires
  # The constraints go in ahead of the wires, since a load set after
  # them is timed wrongly. The wires go through a SPEF as in the flow,
  # since the ports timed on the extractor's own annotation did not match
  # the SPEF's. The models carry no derate, so the flat block is first
  # timed without one too.
  puts "extracting $build/6_final.odb at $corner"
  set derates [apply_port_timing $views/fea_func.sdc]
  set_resistances
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  file mkdir $views/check
  write_spef $views/check/flat_$corner.spef
  read_spef $views/check/flat_$corner.spef
  file delete $views/check/flat_$corner.spef
  set flat {}
  foreach line [port_slacks] {
    dict set flat [lrange $line 0 2] [lrange $line 3 end]
  }
  puts "timed [llength [get_ports $checked_ports]] ports of the flat block at $corner"

  # Time the model in a top of its own
  set slacks $views/check/model_$corner.txt
  file delete $slacks
  puts "timing $model_lib in a top of its own"
  set status [run_part model $views/check/model_$corner.log CORNER $corner LIB $model_lib SLACKS $slacks]
  set model {}
  if {$status == 0 && [file exists $slacks]} {
    set in [open $slacks]
    foreach line [split [string trim [read $in]] "\n"] {
      dict set model [lrange $line 0 2] [lrange $line 3 end]
    }
    close $in
  }
  check [expr {[dict size $model] > 0}] "$corner model $model_lib timed in a top of its own" \
    "(see $views/check/model_$corner.log)"

  # Compare setup and hold at the inputs, clock-to-output at the outputs
  set names {rise_hold rise_setup fall_hold fall_setup}
  set inputs 0
  set outputs 0
  set worst_input 0.0
  set worst_output 0.0
  set wrong {}
  set output_hold {}
  dict for {key values} $flat {
    set port [lindex $key 0]
    set output [expr {[get_property [get_ports $port] direction] eq "output"}]
    if {![dict exists $model $key]} {
      lappend wrong "$port from $key: no arc in the model"
      continue
    }
    incr [expr {$output ? "outputs" : "inputs"}]
    foreach name $names flat_slack $values model_slack [dict get $model $key] {
      if {[string match *INF* $flat_slack] || [string match *INF* $model_slack]} {
        if {$flat_slack ne $model_slack} {
          lappend wrong "$port $name from [lindex $key 1] [lindex $key 2]: model $model_slack ps, flat $flat_slack ps"
        }
        continue
      }
      set difference [expr {$model_slack - $flat_slack}]
      if {$output && [string match *hold $name]} {
        lappend output_hold $difference
        continue
      }
      if {$output} {
        set worst_output [expr {max($worst_output, abs($difference))}]
        set ok [expr {abs($difference) <= $output_tolerance}]
      } else {
        set worst_input [expr {max($worst_input, abs($difference))}]
        set ok [expr {abs($difference) <= $arc_tolerance}]
      }
      if {!$ok} {
        lappend wrong [format "%s %s from %s %s: model %.2f ps, flat %.2f ps" \
          $port $name [lindex $key 1] [lindex $key 2] $model_slack $flat_slack]
      }
    }
  }
  set unconstrained [expr {[llength [get_ports $checked_ports]] - [llength [lsort -unique [lmap key [dict keys $flat] {lindex $key 0}]]]}]
  check [expr {$unconstrained == 0}] "$corner every checked port timed in the flat block" "($unconstrained without a path)"
  check [expr {[llength $wrong] == 0}] "$corner model agrees with the flat block" \
    [format "(%d input and %d output port edges; setup and hold within %.1f ps, largest %.2f ps; clock-to-output within %.1f ps, largest %.2f ps)" \
      $inputs $outputs $arc_tolerance $worst_input $output_tolerance $worst_output]
  foreach line [lrange $wrong 0 9] {
    puts "FAIL: $corner model $line"
  }

  # Report what the model leaves out
  if {[llength $output_hold]} {
    puts [format "note: %s output hold in the model is later than in the flat block by up to %.1f ps, since the model holds the late clock-to-output alone" \
      $corner [tcl::mathfunc::max {*}$output_hold]]
  }
  puts "timing the flat block again with its derates"
  foreach command $derates {
    eval $command
  }
  set losses {}
  foreach line [port_slacks] {
    set key [lrange $line 0 2]
    if {![dict exists $flat $key]} continue
    set group [regsub {\[\d+\]$} [lindex $key 0] {}]
    foreach name $names derated [lrange $line 3 end] nominal [dict get $flat $key] {
      if {[string match *INF* $derated] || [string match *INF* $nominal]} continue
      set kind [lindex [split $name _] 1]
      set loss [expr {$nominal - $derated}]
      if {![dict exists $losses $group $kind] || $loss > [dict get $losses $group $kind]} {
        dict set losses $group $kind $loss
      }
    }
  }
  dict for {group kinds} $losses {
    if {![dict exists $kinds setup] || ![dict exists $kinds hold]} continue
    puts [format "note: %s OCV derates take %.1f ps of setup and %.1f ps of hold at %s, which the model does not carry" \
      $corner [dict get $kinds setup] [dict get $kinds hold] $group]
  }
}

# ---------------------------------------------------------------------------

if {$part ni {netlist model}} {
  if {$failures} {
    puts "views check ($part): $failures failed"
    exit 1
  }
  puts "views check ($part): every rule passed"
}
