# Half the LVT cells swapped to SLVT

# Swap every other LVT cell to its SLVT twin of the same footprint, which
# lifts the SLVT share from about 20% to about 60%. Do-not-touch cells
# (the capture pads) keep their master. The layout report must reject
# this database.
set db [ord::get_db]
set swapped 0
set turn 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)L$} $name -> base] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  if {[$inst isDoNotTouch] || [incr turn] % 2} continue
  set twin [$db findMaster ${base}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
if {$swapped == 0} {
  error "no LVT cell could be swapped"
}
puts "swapped $swapped LVT cells to SLVT"
