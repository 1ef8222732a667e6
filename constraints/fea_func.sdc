# Dorado-FEA functional mode

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name rxclk_a -period 1505.88 [get_ports rxclk_a]
create_clock -name rxclk_b -period 1505.88 [get_ports rxclk_b]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 45.2 [get_clocks {rxclk_a rxclk_b}]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# Test inputs
# Sign-off holds scan_en and test_mode low in this mode and high in shift
# mode. The flow sets scan_free before reading this file, so that one
# database is repaired for both modes, shift paths included.
set test_pins [get_ports {scan_en test_mode}]
if {[info exists ::scan_free] && $::scan_free} {
  # Bound the test inputs as static inputs in the flow, and cut hold.
  set_max_delay -ignore_clock_latency 1000 -from $test_pins
  set_false_path -hold -from $test_pins
} else {
  # Hold the test inputs at their functional values.
  set_case_analysis 0 $test_pins
}

source [file join [file dirname [info script]] fea_common.sdc]

# Receive quads
# The data is centre-aligned DDR and timed from the forwarded clock at its
# pin, on both edges.
foreach {clock data} {rxclk_a rxa_data* rxclk_b rxb_data*} {
  set_input_delay -clock $clock -max 523 [get_ports $data]
  set_input_delay -clock $clock -min 230 [get_ports $data]
  set_input_delay -clock $clock -clock_fall -add_delay -max 523 [get_ports $data]
  set_input_delay -clock $clock -clock_fall -add_delay -min 230 [get_ports $data]
}

# Core-clocked ports, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Transmit feedthrough
set_input_delay {*}$core_outside -max 550 [get_ports {tx_in_data* tx_in_valid}]
set_input_delay {*}$core_outside -min 0 [get_ports {tx_in_data* tx_in_valid}]
set_output_delay {*}$core_outside -max 450 [get_ports {tx_out_data* tx_out_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {tx_out_data* tx_out_valid}]

# Record stream and trigger
set_output_delay {*}$core_outside -max 450 [get_ports {rec_data* rec_valid trigger}]
set_output_delay {*}$core_outside -min 0 [get_ports {rec_data* rec_valid trigger}]
set_input_delay {*}$core_outside -max 400 [get_ports rec_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rec_ready]

# Register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 5000 [get_ports ring_in*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in*]
set_output_delay {*}$ring_outside -max 5000 [get_ports ring_out*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out*]

# Scan ports
# The chains only shift in shift mode. Here scan_in is a static input and
# scan_out a static output, so both are bounded and hold is cut.
set_max_delay -ignore_clock_latency 1000 -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
# Bound the chain ends, which drive scan_out only in shift mode.
set_max_delay -ignore_clock_latency 1000 -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
