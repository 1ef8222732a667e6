# Hold at the transmit feedthrough inputs with the port budgets' reference
# register chosen before and after the extracted wires are read
#
# The port budgets count from the register nearest the mean clock
# arrival (at_mean_arrival, which the constraints call as they are read).
# The flow reads the constraints before the extracted wires, so that
# register is chosen on clock latencies without wires; sign-off reads
# its wires first. This script reads the database as the flow does,
# reports the worst hold path from tx_in_data at FF and the reference
# registers, then reads the constraints again on the same wires and
# reports again. It judges nothing.

source eco/eco.tcl

set block [eco_read $::env(DB)]
eco_extract [file dirname $::env(DB)] [file rootname [file tail $::env(DB)]]

proc show {label} {
  set path [find_timing_paths -path_delay min -corner fast -from [get_ports {tx_in_data* tx_in_valid}] \
    -group_path_count 1]
  if {$path eq ""} {
    error "no hold path from the feedthrough inputs"
  }
  note [format "%s: hold at FF %+.1f ps, %s to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    note "  reference register of [lindex [split $key ,] 0]: [lindex [split $key ,] 1]"
  }
}

show "constraints read before the wires, as the flow reads them"
array unset ::clock_arrival::chosen
read_constraints
set_propagated_clock [all_clocks]
show "constraints read again on the wires"
