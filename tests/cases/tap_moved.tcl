# Move one tap cell 60 um along its row, as a detailed placement would
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 60 * $dbu}] $y
    puts "moved [$inst getName] by 60 um"
    break
  }
}
