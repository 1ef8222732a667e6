# Dorado-FEA constraints shared by every mode

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Output edges
# The input budgets assume a BUFx4_ASAP7_75t_L at each input, about 37 ps
# at SS into 10 fF, so each output gives its neighbour an edge of the same
# class with room for a short wire from the last buffer to the pin. Units
# are the libraries' (ps).
set_max_transition 100 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM margin. The SRAMs have only a typical view, so their own delays
# carry 10% instead of 5% at every corner.
set sram_cells [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Crossings between the receive quads and the core
# Flag FIFO words are read under a synchronized Gray write pointer, and
# the pointers pass through sync_bit, so only the delay is bounded. Hold
# is cut because the receiving flops sample at no fixed phase.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks rxclk_a] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rxclk_a] -to [get_clocks core_clk]
# The read pointer returns to the quad A write side through sync_bit.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks rxclk_a]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rxclk_a]
# Quad B words and pointers, as for quad A.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks rxclk_b] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rxclk_b] -to [get_clocks core_clk]
# The read pointer returns to the quad B write side through sync_bit.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks rxclk_b]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rxclk_b]

# Crossings from the register ring
# Configuration is held in the ring domain and loaded by a synchronized
# toggle, so it is stable whenever the quad samples it.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks rxclk_a]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks rxclk_a]
# Quad B configuration, loaded as for quad A.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks rxclk_b]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks rxclk_b]
# Core configuration and commands, loaded as for the quads.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Crossings into the register ring
# Quad A counters and status are snapshot under request and acknowledge,
# and the acknowledge toggle passes through sync_bit.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks rxclk_a] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks rxclk_a] -to [get_clocks ring_clk]
# Quad B snapshot, as for quad A.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks rxclk_b] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks rxclk_b] -to [get_clocks ring_clk]
# Core counters, histogram readout and status, as for the quads.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Resets
# Each reset pin is sampled by its own reset_sync, so only the delay to
# the first stage is bounded and hold is cut.
set reset_pins [get_ports {core_rst_n rxa_rst_n rxb_rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency 1000 -from $reset_pins
set_false_path -hold -from $reset_pins
