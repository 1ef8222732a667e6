# Flush edge ECO, step 3: write, extract and report the final database

source eco/eco.tcl
source eco/port_slew/edges.tcl

set slew_threshold 280.0
set block [eco_read $build/1_connect_routed.odb {slow SS typ TT fast FF}]

# Write the database before extraction, which drops the router's patches.
set final $build/final
eco_write $final 6_final
eco_extract $final 6_final

# Report the new paths at each corner: from rst_next into the FIFO's
# write logic, from the delayed reset into the read side's synchronizer,
# and into the delayed reset's flop.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] $cell
}
proc register_pin {name pin} {
  if {![dict exists $::registers $name]} {
    error "no register $name"
  }
  return [get_pins -of_objects [dict get $::registers $name] -filter "lib_pin_name == $pin"]
}
foreach quad {a b} {
  foreach corner {slow typ fast} {
    foreach {label way pin} [list \
      "from u_rst_rx$quad/held" -from [register_pin u_rst_rx$quad/held\$_DFF_P_ CLK] \
      "from u_fifo_$quad/wr_rst_q" -from [register_pin u_fifo_$quad/wr_rst_q\$_DFF_P_ CLK] \
      "to u_fifo_$quad/wr_rst_q" -to [register_pin u_fifo_$quad/wr_rst_q\$_DFF_P_ D]] {
      set slack {}
      foreach delay {max min} {
        set paths [find_timing_paths $way $pin -corner $corner -path_delay $delay -group_path_count 1 \
          -endpoint_path_count 1]
        if {[llength $paths] == 0} {
          error "no timed path $label at $corner"
        }
        lappend slack [get_property [lindex $paths 0] slack]
      }
      note [format "%-5s %-28s setup %7.1f ps  hold %7.1f ps" $corner $label {*}$slack]
    }
  }
}

# Compare the arrivals at the read side's synchronizers, latest over the
# loaded corners against earliest. The last word's pointer changes two
# write edges (3.01 ns) before the delayed reset, and reads end by two
# read edges after its first sampling edge, so the pointer may arrive up
# to about 1 ns later than the reset, counted from their launch edges.
# Hold the difference to half of that.
proc arrival {pin delay} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_${delay}_$edge]
    if {$value eq "" || ![string is double $value]} {
      error "no $delay arrival at [get_full_name $pin]"
    }
    lappend values $value
  }
  return [tcl::mathfunc::$delay {*}$values]
}
foreach quad {a b} {
  set pointer_pins {}
  set reset_pin ""
  foreach cell [all_registers -cells -clock core_clk] {
    set name [get_full_name $cell]
    if {[regexp "^u_fifo_$quad/g_wr_ptr_sync\\\[\\d\\\]\\.u_sync/meta" $name]} {
      lappend pointer_pins [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    } elseif {[string match "u_fifo_$quad/u_wr_rst_sync/meta*" $name]} {
      set reset_pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
  }
  if {[llength $pointer_pins] != 4 || $reset_pin eq ""} {
    error "FIFO $quad: found [llength $pointer_pins] pointer synchronizers and [llength $reset_pin] reset synchronizer"
  }
  set latest [tcl::mathfunc::max {*}[lmap pin $pointer_pins {arrival $pin max}]]
  set earliest [tcl::mathfunc::min {*}[lmap pin $pointer_pins {arrival $pin min}]]
  set reset [arrival $reset_pin min]
  set lead [expr {$latest - $reset}]
  note [format "FIFO %s: pointer bits arrive %.1f to %.1f ps, delayed reset from %.1f ps, pointer behind reset by %.1f ps (bound 500 ps)" \
    $quad $earliest $latest $reset $lead]
  if {$lead > 500.0} {
    error "FIFO $quad: the pointer arrives $lead ps after the delayed reset"
  }
}

# Report slew, edges and slack on the new wires.
set left [slow_nets $slew_threshold]
note "after the ECO: [llength $left] nets over $slew_threshold ps; [sta::max_slew_violation_count] pins over their Liberty limit"
foreach entry $left {
  lassign $entry net worst
  note [format "  left over the threshold: %s, %.1f ps" [$net getName] $worst]
}
report_edges [port_edges] 100.0 "SS, TT and FF: "
source flow/report.tcl
report_stage 6_final
save_picture $final/6_final.png
