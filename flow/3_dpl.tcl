# Detailed placement and repair at the slow and fast corners

source flow/fea.tcl
load_stage 3_scan_stitch

estimate_parasitics -placement

# Repair slew, capacitance and fanout
# The scan enable and the chain ends are new nets here, and the enable
# reaches every flop.
repair_design
detailed_placement
estimate_parasitics -placement

# Repair setup
# Hold waits for the clock trees. Repaired here against ideal clocks, it
# gave every rank flop two buffers, placed up to 20 um outside the band.
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

# Report
estimate_parasitics -placement
source flow/report.tcl
report_stage 3_dpl
save_picture $build/3_dpl.png

save_stage 3_dpl
