# Grow the die by 1.35 um east and 1.08 um north, as a floorplan sized from a larger synthesis would
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] \
  [expr {[$die xMax] + round(1.35 * $dbu)}] [expr {[$die yMax] + round(1.08 * $dbu)}]]
puts "grew the die to [expr {[[$block getDieArea] dx] / double($dbu)}] x [expr {[[$block getDieArea] dy] / double($dbu)}] um"
