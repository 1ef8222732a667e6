# Spare cells, step 2: route the tie nets and fill

source eco/eco.tcl

eco_detailed_route $build 1_place
set block [eco_read $build/1_place_routed.odb]
eco_fill

# Write the database before extraction, which drops the router's patches.
set final $build/final
eco_write $final 6_final
eco_extract $final 6_final
source flow/report.tcl
report_stage 6_final
save_picture $final/6_final.png
