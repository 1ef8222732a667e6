# Fill and final views

source flow/fea.tcl
load_stage 6_se_tree

set block [ord::get_db_block]

# Fill every free site
# Filler and decap cells of each flavour, largest first. A gap between
# cells of one flavour takes that flavour's fill, so that the threshold
# implant stays continuous.
set fillers {}
foreach vt $vt_flavours {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_[string map {VT ""} $vt]
  }
}
filler_placement $fillers
check_placement -verbose
connect_supplies

# Write the views
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 6_final
write_def $build/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical] $build/6_final.v
write_sdc $build/6_final.sdc

# Report on the extracted wires
stage_parasitics
source flow/report.tcl
report_stage 6_final
save_picture $build/6_final.png
