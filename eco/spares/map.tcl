# Map of the spare clusters

source flow/fea.tcl
read_db $::env(DB)
set ::env(QT_QPA_PLATFORM) offscreen
gui::show "
  gui::set_display_controls {Layers/*} visible false
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Misc/Instances/*} visible false
  select -type Inst -name spare_* -highlight 0
  gui::fit
  save_image -resolution 0.25 $::env(OUT)
" false
