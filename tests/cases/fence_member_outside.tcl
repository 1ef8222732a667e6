# Move one rank flop of the feedthrough band to the south edge
set region [[ord::get_db_block] findRegion feedthrough_band]
set inst [lindex [$region getRegionInsts] 0]
lassign [$inst getLocation] x y
$inst setLocation $x [expr {[[[ord::get_db_block] getCoreArea] yMin]}]
puts "moved [$inst getName] to the south edge of the core"
