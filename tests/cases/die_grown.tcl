# Grow the die by 1.35 um east and 1.08 um north, as a floorplan sized from a larger synthesis would
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set grown [odb::Rect]
$grown init [$die xMin] [$die yMin] \
  [expr {int([$die xMax] + round(1.35 * $dbu))}] [expr {int([$die yMax] + round(1.08 * $dbu))}]
$block setDieArea $grown
puts "grew the die to [expr {[[$block getDieArea] dx] / double($dbu)}] x [expr {[[$block getDieArea] dy] / double($dbu)}] um"
