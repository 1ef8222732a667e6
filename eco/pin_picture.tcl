# Picture of the layout around a cell pin

source flow/fea.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set iterm [$block findITerm $::env(PIN)]
if {$iterm eq "NULL"} {
  error "no pin $::env(PIN)"
}
set box [[$iterm getInst] getBBox]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(1.5 * $dbu)}]
set area [list [expr {double([$box xMin] - $margin) / $dbu}] [expr {double([$box yMin] - $margin) / $dbu}] \
  [expr {double([$box xMax] + $margin) / $dbu}] [expr {double([$box yMax] + $margin) / $dbu}]]
set net [$iterm getNet]
puts "pin $::env(PIN) on net [$net getName], cell [[[$iterm getInst] getMaster] getName] [[$iterm getInst] getOrient] at $area"

# Show the pin's net highlighted over every layer up to M4.
set ::env(QT_QPA_PLATFORM) offscreen
gui::show "
  gui::set_display_controls {Layers/*} visible false
  foreach layer {M1 V1 M2 V2} { gui::set_display_controls \"Layers/\$layer\" visible true }
  gui::set_display_controls {Misc/Instances/*} visible false
  select -type Net -name [$net getName] -highlight 0
  save_image -area {$area} -resolution 0.004 $::env(OUT)
" false
