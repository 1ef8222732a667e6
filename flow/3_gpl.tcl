# Global placement

source flow/fea.tcl
load_stage 3_scan_swap

# Route on M2 to M7 only, with the platform's track reserve.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Place for wire length and routability. Scan pins are still open, so the
# chains do not pull flops together. The timing-driven mode is left off:
# on this netlist its first virtual rebuffering ran for over ten minutes
# without finishing, so timing is repaired on the placement instead.
global_placement -routability_driven -density $place_density

# Buffer long and heavily loaded nets on the placement.
estimate_parasitics -placement
repair_design
connect_supplies
report_wns
report_tns
note "global placement done"

save_stage 3_gpl
