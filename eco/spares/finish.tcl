# Spare cells, step 3: fill and write the final database

source eco/eco.tcl

set block [eco_read $build/1_place_routed.odb]

# Rename the tie nets apart from their tie cells, since a Verilog reader
# refuses a net and a cell of one name.
set renamed 0
foreach net [$block getNets] {
  if {[regexp {^(spare_\d+)_tie$} [$net getName] -> prefix]} {
    $net rename ${prefix}_low
    incr renamed
  }
}
note "$renamed tie nets renamed spare_NN_low"

eco_fill

# Write the database before extraction, which drops the router's patches.
set final $build/final
eco_write $final 6_final
eco_extract $final 6_final
source flow/report.tcl
report_stage 6_final
save_picture $final/6_final.png
