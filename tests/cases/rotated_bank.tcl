# Rotated bank

# Turn one histogram bank a quarter turn, which moves its pins to its
# south edge. The floorplan check must reject this database.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *g_bank*u_mem [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    puts "turned [$inst getName] to R90"
    break
  }
}
