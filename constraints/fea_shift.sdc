# Dorado-FEA scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name rxclk_a -period 10000 [get_ports rxclk_a]
create_clock -name rxclk_b -period 10000 [get_ports rxclk_b]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test inputs
# Hold the scan enable and test mode high for the whole shift.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] fea_common.sdc]

# Functional ports at the tester's timing
source /opt/signoff/sdc.tcl
set outside [dict create]
foreach clock {core_clk rxclk_a rxclk_b ring_clk} {
  dict set outside $clock [at_mean_arrival $clock]
}

foreach {clock ports} {
  rxclk_a {rxa_data*}
  rxclk_b {rxb_data*}
  core_clk {tx_in_data* tx_in_valid rec_ready}
  ring_clk {ring_in*}
} {
  set_input_delay {*}[dict get $outside $clock] -max 3000 [get_ports $ports]
  set_input_delay {*}[dict get $outside $clock] -min 0 [get_ports $ports]
}

foreach {clock ports} {
  core_clk {tx_out_data* tx_out_valid rec_data* rec_valid trigger}
  ring_clk {ring_out*}
} {
  set_output_delay {*}[dict get $outside $clock] -max 3000 [get_ports $ports]
  set_output_delay {*}[dict get $outside $clock] -min 0 [get_ports $ports]
}

# Scan ports
# Each chain stays in one clock domain, chosen when the chains are
# stitched, so each scan port takes the clock of the flop at its end of
# the chain, traced through buffers and the hold buffers that repair puts
# on scan paths. Ports of an unstitched chain, on a tie cell or nothing,
# get no delay.
proc chain_end {net direction} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set next ""
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
      set cell [get_full_name [get_cells -of_objects $pin]]
      set name [get_property $pin lib_pin_name]
      if {$name in {SI QN}} {
        return $cell
      }
      set through [get_pins -quiet $cell/[expr {$name eq "A" ? "Y" : "A"}]]
      if {[regexp {^(BUF|HB)} [get_property [get_cells $cell] ref_name]] && $through ne ""} {
        set next [get_nets -of_objects $through]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# Give the clock whose port drives a flop, through buffers, inverters
# and clock gates.
proc flop_clock {cell} {
  set pin [get_pins $cell/CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return ""
    }
    set clock [get_clocks -quiet [get_full_name $net]]
    if {$clock ne ""} {
      return [get_full_name $clock]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return ""
    }
    set gate [get_full_name [get_cells -of_objects $driver]]
    set pin [get_pins -quiet $gate/CLK]
    if {$pin eq ""} {
      set pin [get_pins -quiet $gate/A]
    }
  }
  return ""
}

foreach port [get_ports scan_in*] {
  set flop [chain_end [get_nets [get_full_name $port]] input]
  if {$flop ne ""} {
    set clock [flop_clock $flop]
    set_input_delay {*}[dict get $outside $clock] -max 3000 $port
    set_input_delay {*}[dict get $outside $clock] -min 0 $port
  }
}

foreach port [get_ports scan_out*] {
  set flop [chain_end [get_nets [get_full_name $port]] output]
  if {$flop ne ""} {
    set clock [flop_clock $flop]
    set_output_delay {*}[dict get $outside $clock] -max 3000 $port
    set_output_delay {*}[dict get $outside $clock] -min 0 $port
  }
}
