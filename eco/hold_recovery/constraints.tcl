# Hold recovery ECO: constraints of the repair and the report

# The flow's functional constraints, as eco_read gives them, with the scan
# inputs' hold check kept and timed from the mean clock arrival of their
# chain's first flop, as the flow's ECO stage reads them. The shift mode's
# own procedures find each chain's clock.
unset_path_exceptions -hold -from [get_ports scan_in*]

set shift_sdc [open constraints/fea_shift.sdc]
set command ""
set procedures 0
foreach line [split [read $shift_sdc] \n] {
  append command $line \n
  if {[info complete $command]} {
    if {[regexp {^\s*proc\s} $command]} {
      uplevel #0 $command
      incr procedures
    }
    set command ""
  }
}
close $shift_sdc
if {$procedures < 2} {
  error "the shift constraints lost the procedures that find a chain's clock"
}

source /opt/signoff/sdc.tcl
foreach port [get_ports scan_in*] {
  set flop [chain_end [get_nets [get_full_name $port]] input]
  if {$flop eq ""} {
    error "[get_full_name $port] reaches no flop"
  }
  set_input_delay {*}[at_mean_arrival [flop_clock $flop]] -max 0 $port
  set_input_delay {*}[at_mean_arrival [flop_clock $flop]] -min 0 $port
}

# Bound the test inputs by the shift period, as the flow's ECO stage does,
# so that the repair leaves the routed scan-enable trees as they are.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {scan_en test_mode}]
